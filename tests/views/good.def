VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 128142 192240 ) ;
COMPONENTS 1 ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 20142 2430 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -93969 ) ( 272 93969 )
        + LAYER M7 ( -8912 -93969 ) ( -8368 93969 )
        + FIXED ( 125584 96120 ) N ;
    - cap_data[0] + NET cap_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 28620 42 ) N ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42 10080 ) E ;
    - pt_out_data[0] + NET pt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -42 ) ( 12 42 )
        + PLACED ( 128100 10080 ) W ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 20142 2430 ) ( 116316 2430 )
      NEW M7 544 + SHAPE STRIPE ( 125584 2151 ) ( 125584 190089 )
      NEW M5 120 + SHAPE STRIPE ( 125580 158976 ) ( 125580 189984 )
      NEW M5 0 + SHAPE STRIPE ( 125580 189392 ) via5_6_120_288_1_2_58_322 ;
END SPECIALNETS
NETS 2 ;
    - cap_data[0] ( PIN cap_data[0] ) ( u_buffer A ) + USE SIGNAL
      + ROUTED M5 ( 28620 42 ) ( * 3000 ) via4_5
      NEW M4 ( 28620 3000 ) ( 22000 * ) via3_4
      NEW M3 ( 22000 3000 ) ( * 2600 ) via2_3
      NEW M2 ( 22000 2600 ) ( 21000 * ) RECT ( -10 -9 0 9 ) ;
    - pt_in_data[0] ( PIN pt_in_data[0] ) ( PIN pt_out_data[0] ) + USE SIGNAL
      + ROUTED M6 ( 0 10080 ) ( 128142 * ) ;
END NETS
END DESIGN
