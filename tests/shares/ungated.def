VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - u_gate ICGx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - clock_inverter INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - state_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 2160 ) N ;
    - state_q\[1\] DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - state_q\[2\] DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - filler_1 FILLERxp5_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( clock_buffer A ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_gate ENA ) + USE SIGNAL ;
    - gated ( u_gate GCLK ) ( state_q\[0\] CLK ) + USE CLOCK ;
    - buffered ( clock_buffer Y ) ( clock_inverter A )
      ( state_q\[1\] CLK ) + USE CLOCK ;
    - inverted ( clock_inverter Y ) ( state_q\[2\] CLK ) + USE CLOCK ;
END NETS
END DESIGN
