VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116208 174420 ) ;
ROW ROW_0 asap7sc7p5t 1404 2160 FS DO 2100 BY 1 STEP 54 0 ;
ROW ROW_629 asap7sc7p5t 1404 171990 N DO 2100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_cap_mem.u_macro fakeram_256x64 + FIXED ( 1404 2160 ) FN ;
    - u_spec_mem.u_macro fakeram_256x128 + FIXED ( 1404 44160 ) FN ;
    - u_acc_mem.u_macro fakeram7_128x64 + FIXED ( 1404 150660 ) FN ;
    - u_work0_mem.u_macro fakeregfile_128x64 + FIXED ( 106434 2160 ) N ;
    - u_work2_mem.u_macro fakeregfile_128x64 + FIXED ( 106434 105060 ) N ;
    - u_work1_mem.u_macro fakeregfile_128x64 + FIXED ( 106434 35760 ) N ;
    - u_work3_mem.u_macro fakeregfile_128x64 + FIXED ( 106434 138660 ) N ;
    - data_q DFFHQNx1_ASAP7_75t_L + PLACED ( 60048 90180 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 20142 2160 ) N ;
END COMPONENTS
PINS 8 ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 96 80016 ) E ;
    - pt_rst_n + NET pt_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 96 88016 ) E ;
    - pt_out_data[0] + NET pt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + PLACED ( 116112 80016 ) W ;
    - cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 40012 96 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 50012 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 60012 96 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 50012 174324 ) S ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 60012 174324 ) S ;
END PINS
NETS 3 ;
    - clock ( PIN core_clk ) ( data_q CLK ) + USE CLOCK ;
    - data ( PIN pt_in_data[0] ) ( data_q D ) + USE SIGNAL ;
    - result ( data_q QN ) ( PIN pt_out_data[0] ) + USE SIGNAL
      + ROUTED M2 ( 60100 90300 ) ( 70000 * ) ;
END NETS
END DESIGN
