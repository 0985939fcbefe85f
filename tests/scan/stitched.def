VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116208 174420 ) ;
ROW ROW_0 asap7sc7p5t 1404 2160 FS DO 2100 BY 1 STEP 54 0 ;
ROW ROW_629 asap7sc7p5t 1404 171990 N DO 2100 BY 1 STEP 54 0 ;
COMPONENTS 65 ;
    - u_cap_mem.u_macro fakeram_256x64 + FIXED ( 1404 2160 ) FN ;
    - u_spec_mem.u_macro fakeram_256x128 + FIXED ( 1404 44160 ) FN ;
    - u_acc_mem.u_macro fakeram7_128x64 + FIXED ( 1404 150660 ) FN ;
    - u_work0_mem.u_macro fakeregfile_128x64 + FIXED ( 106434 2160 ) N ;
    - u_work2_mem.u_macro fakeregfile_128x64 + FIXED ( 106434 35760 ) N ;
    - u_work1_mem.u_macro fakeregfile_128x64 + FIXED ( 106434 105060 ) N ;
    - u_work3_mem.u_macro fakeregfile_128x64 + FIXED ( 106434 138660 ) N ;
    - data_q DFFHQNx1_ASAP7_75t_L + PLACED ( 60048 90180 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 20142 2160 ) N ;
    - clockgate$_1 ICGx2_ASAP7_75t_L + PLACED ( 40014 60480 ) N ;
    - tie_enable TIELOx1_ASAP7_75t_L + PLACED ( 40932 60480 ) N ;
    - u_core.bits_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 44010 62640 ) N ;
    - u_core.bits_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 44010 64800 ) N ;
    - scan_out0_buffer BUFx2_ASAP7_75t_L + PLACED ( 44010 69120 ) N ;
    - u_core.bits_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 45630 62640 ) N ;
    - u_core.bits_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 45630 64800 ) N ;
    - rebuffer1 INVx1_ASAP7_75t_L + PLACED ( 46170 70000 ) N ;
    - rebuffer2 INVx1_ASAP7_75t_L + PLACED ( 46710 70000 ) N ;
    - scan_out1_buffer BUFx2_ASAP7_75t_L + PLACED ( 45630 69120 ) N ;
    - u_core.bits_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 47250 62640 ) N ;
    - u_core.bits_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 47250 64800 ) N ;
    - split1 BUFx2_ASAP7_75t_L + PLACED ( 47790 70000 ) N ;
    - scan_out2_buffer BUFx2_ASAP7_75t_L + PLACED ( 47250 69120 ) N ;
    - u_core.bits_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 48870 62640 ) N ;
    - u_core.bits_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 48870 64800 ) N ;
    - scan_out3_buffer BUFx2_ASAP7_75t_L + PLACED ( 48870 69120 ) N ;
    - u_core.bits_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50490 62640 ) N ;
    - u_core.bits_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50490 64800 ) N ;
    - scan_out4_buffer BUFx2_ASAP7_75t_L + PLACED ( 50490 69120 ) N ;
    - u_core.bits_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 52110 62640 ) N ;
    - u_core.bits_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 52110 64800 ) N ;
    - scan_out5_buffer BUFx2_ASAP7_75t_L + PLACED ( 52110 69120 ) N ;
    - u_core.bits_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 53730 62640 ) N ;
    - u_core.bits_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 53730 64800 ) N ;
    - scan_out6_buffer BUFx2_ASAP7_75t_L + PLACED ( 53730 69120 ) N ;
    - u_core.bits_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 55350 62640 ) N ;
    - u_core.bits_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 55350 64800 ) N ;
    - scan_out7_buffer BUFx2_ASAP7_75t_L + PLACED ( 55350 69120 ) N ;
    - u_core.bits_q\[16\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 56970 62640 ) N ;
    - u_core.bits_q\[17\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 56970 64800 ) N ;
    - scan_out8_buffer BUFx2_ASAP7_75t_L + PLACED ( 56970 69120 ) N ;
    - u_core.bits_q\[18\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 58590 62640 ) N ;
    - u_core.bits_q\[19\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 58590 64800 ) N ;
    - scan_out9_buffer BUFx2_ASAP7_75t_L + PLACED ( 58590 69120 ) N ;
    - u_core.bits_q\[20\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 60210 62640 ) N ;
    - u_core.bits_q\[21\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 60210 64800 ) N ;
    - scan_out10_buffer BUFx2_ASAP7_75t_L + PLACED ( 60210 69120 ) N ;
    - u_core.bits_q\[22\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 61830 62640 ) N ;
    - u_core.bits_q\[23\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 61830 64800 ) N ;
    - scan_out11_buffer BUFx2_ASAP7_75t_L + PLACED ( 61830 69120 ) N ;
    - u_core.bits_q\[24\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 63450 62640 ) N ;
    - u_core.bits_q\[25\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 63450 64800 ) N ;
    - scan_out12_buffer BUFx2_ASAP7_75t_L + PLACED ( 63450 69120 ) N ;
    - u_core.bits_q\[26\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 65070 62640 ) N ;
    - u_core.bits_q\[27\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 65070 64800 ) N ;
    - scan_out13_buffer BUFx2_ASAP7_75t_L + PLACED ( 65070 69120 ) N ;
    - u_ring.config_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 66690 62640 ) N ;
    - u_ring.config_q\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 66690 64800 ) N ;
    - u_ring.config_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 66690 66960 ) N ;
    - scan_out14_buffer BUFx2_ASAP7_75t_L + PLACED ( 66690 69120 ) N ;
    - u_ring.flag_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 68310 62640 ) N ;
    - u_cdc.u_start_sync.stage1_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 68310 64800 ) N ;
    - u_cdc.u_start_sync.stage2_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 68310 66960 ) N ;
    - scan_out15_buffer BUFx2_ASAP7_75t_L + PLACED ( 68310 69120 ) N ;
    - _sync_inverter_ INVx1_ASAP7_75t_L + PLACED ( 80010 80000 ) N ;
END COMPONENTS
PINS 43 ;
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
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 61012 96 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 62012 96 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 61012 174324 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 20012 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 21012 96 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 22012 96 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 23012 96 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 24012 96 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 25012 96 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 26012 96 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 27012 96 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 28012 96 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 29012 96 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 30012 96 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 31012 96 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 32012 96 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 33012 96 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 34012 96 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 35012 96 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 36012 96 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 37012 96 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 38012 96 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 39012 96 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 40012 96 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 41012 96 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 42012 96 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 43012 96 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 44012 96 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 45012 96 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 46012 96 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 47012 96 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 48012 96 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 49012 96 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 50012 96 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 51012 96 ) N ;
END PINS
NETS 77 ;
    - data ( PIN pt_in_data[0] ) ( data_q D ) + USE SIGNAL ;
    - result ( data_q QN ) ( PIN pt_out_data[0] ) + USE SIGNAL
      + ROUTED M2 ( 60100 90300 ) ( 70000 * ) ;
    - core_clk ( PIN core_clk ) ( clockgate$_1 CLK ) ( u_core.bits_q\[8\]$_DFF_P_ CLK ) ( u_core.bits_q\[9\]$_DFF_P_ CLK ) ( u_core.bits_q\[10\]$_DFF_P_ CLK ) ( u_core.bits_q\[11\]$_DFF_P_ CLK ) ( u_core.bits_q\[12\]$_DFF_P_ CLK ) ( u_core.bits_q\[13\]$_DFF_P_ CLK ) ( u_core.bits_q\[14\]$_DFF_P_ CLK ) ( u_core.bits_q\[15\]$_DFF_P_ CLK ) ( u_core.bits_q\[16\]$_DFF_P_ CLK ) ( u_core.bits_q\[17\]$_DFF_P_ CLK ) ( u_core.bits_q\[18\]$_DFF_P_ CLK ) ( u_core.bits_q\[19\]$_DFF_P_ CLK ) ( u_core.bits_q\[20\]$_DFF_P_ CLK ) ( u_core.bits_q\[21\]$_DFF_P_ CLK ) ( u_core.bits_q\[22\]$_DFF_P_ CLK ) ( u_core.bits_q\[23\]$_DFF_P_ CLK ) ( u_core.bits_q\[24\]$_DFF_P_ CLK ) ( u_core.bits_q\[25\]$_DFF_P_ CLK ) ( u_core.bits_q\[26\]$_DFF_P_ CLK ) ( u_core.bits_q\[27\]$_DFF_P_ CLK ) + USE CLOCK ;
    - enable_low ( tie_enable L ) ( clockgate$_1 ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( clockgate$_1 SE ) ( u_core.bits_q\[0\]$_DFF_P_ SE ) ( u_core.bits_q\[1\]$_DFF_P_ SE ) ( u_core.bits_q\[2\]$_DFF_P_ SE ) ( u_core.bits_q\[3\]$_DFF_P_ SE ) ( u_core.bits_q\[4\]$_DFF_P_ SE ) ( u_core.bits_q\[5\]$_DFF_P_ SE ) ( u_core.bits_q\[6\]$_DFF_P_ SE ) ( u_core.bits_q\[7\]$_DFF_P_ SE ) ( u_core.bits_q\[8\]$_DFF_P_ SE ) ( u_core.bits_q\[9\]$_DFF_P_ SE ) ( u_core.bits_q\[10\]$_DFF_P_ SE ) ( u_core.bits_q\[11\]$_DFF_P_ SE ) ( u_core.bits_q\[12\]$_DFF_P_ SE ) ( u_core.bits_q\[13\]$_DFF_P_ SE ) ( u_core.bits_q\[14\]$_DFF_P_ SE ) ( u_core.bits_q\[15\]$_DFF_P_ SE ) ( u_core.bits_q\[16\]$_DFF_P_ SE ) ( u_core.bits_q\[17\]$_DFF_P_ SE ) ( u_core.bits_q\[18\]$_DFF_P_ SE ) ( u_core.bits_q\[19\]$_DFF_P_ SE ) ( u_core.bits_q\[20\]$_DFF_P_ SE ) ( u_core.bits_q\[21\]$_DFF_P_ SE ) ( u_core.bits_q\[22\]$_DFF_P_ SE ) ( u_core.bits_q\[23\]$_DFF_P_ SE ) ( u_core.bits_q\[24\]$_DFF_P_ SE ) ( u_core.bits_q\[25\]$_DFF_P_ SE ) ( u_core.bits_q\[26\]$_DFF_P_ SE ) ( u_core.bits_q\[27\]$_DFF_P_ SE ) ( u_ring.config_q\[0\]$_DFFE_PP_ SE ) ( u_ring.config_q\[1\]$_DFFE_PP_ SE ) ( u_ring.config_q\[2\]$_DFFE_PP_ SE ) ( u_ring.flag_q$_DFF_P_ SE ) ( u_cdc.u_start_sync.stage1_q$_DFF_P_ SE ) ( u_cdc.u_start_sync.stage2_q$_DFF_P_ SE ) + USE SIGNAL ;
    - gated_clock ( clockgate$_1 GCLK ) ( u_core.bits_q\[0\]$_DFF_P_ CLK ) ( u_core.bits_q\[1\]$_DFF_P_ CLK ) ( u_core.bits_q\[2\]$_DFF_P_ CLK ) ( u_core.bits_q\[3\]$_DFF_P_ CLK ) ( u_core.bits_q\[4\]$_DFF_P_ CLK ) ( u_core.bits_q\[5\]$_DFF_P_ CLK ) ( u_core.bits_q\[6\]$_DFF_P_ CLK ) ( u_core.bits_q\[7\]$_DFF_P_ CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( u_ring.config_q\[0\]$_DFFE_PP_ CLK ) ( u_ring.config_q\[1\]$_DFFE_PP_ CLK ) ( u_ring.config_q\[2\]$_DFFE_PP_ CLK ) ( u_ring.flag_q$_DFF_P_ CLK ) ( u_cdc.u_start_sync.stage1_q$_DFF_P_ CLK ) ( u_cdc.u_start_sync.stage2_q$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.bits_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[0\]$_DFF_P__QN ( u_core.bits_q\[0\]$_DFF_P_ QN ) ( u_core.bits_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[1\]$_DFF_P__QN ( u_core.bits_q\[1\]$_DFF_P_ QN ) ( scan_out0_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out0_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core.bits_q\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[2\]$_DFF_P__QN ( u_core.bits_q\[2\]$_DFF_P_ QN ) ( rebuffer1 A ) + USE SIGNAL ;
    - net_rebuffer1 ( rebuffer1 Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - net_rebuffer2 ( rebuffer2 Y ) ( u_core.bits_q\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[3\]$_DFF_P__QN ( u_core.bits_q\[3\]$_DFF_P_ QN ) ( scan_out1_buffer A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out1_buffer Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_core.bits_q\[4\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[4\]$_DFF_P__QN ( u_core.bits_q\[4\]$_DFF_P_ QN ) ( split1 A ) + USE SIGNAL ;
    - net_split1 ( split1 Y ) ( u_core.bits_q\[5\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[5\]$_DFF_P__QN ( u_core.bits_q\[5\]$_DFF_P_ QN ) ( scan_out2_buffer A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out2_buffer Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_core.bits_q\[6\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[6\]$_DFF_P__QN ( u_core.bits_q\[6\]$_DFF_P_ QN ) ( u_core.bits_q\[7\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[7\]$_DFF_P__QN ( u_core.bits_q\[7\]$_DFF_P_ QN ) ( scan_out3_buffer A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out3_buffer Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_core.bits_q\[8\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[8\]$_DFF_P__QN ( u_core.bits_q\[8\]$_DFF_P_ QN ) ( u_core.bits_q\[9\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[9\]$_DFF_P__QN ( u_core.bits_q\[9\]$_DFF_P_ QN ) ( scan_out4_buffer A ) + USE SIGNAL ;
    - scan_out[4] ( scan_out4_buffer Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_core.bits_q\[10\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[10\]$_DFF_P__QN ( u_core.bits_q\[10\]$_DFF_P_ QN ) ( u_core.bits_q\[11\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[11\]$_DFF_P__QN ( u_core.bits_q\[11\]$_DFF_P_ QN ) ( scan_out5_buffer A ) + USE SIGNAL ;
    - scan_out[5] ( scan_out5_buffer Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_core.bits_q\[12\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[12\]$_DFF_P__QN ( u_core.bits_q\[12\]$_DFF_P_ QN ) ( u_core.bits_q\[13\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[13\]$_DFF_P__QN ( u_core.bits_q\[13\]$_DFF_P_ QN ) ( scan_out6_buffer A ) + USE SIGNAL ;
    - scan_out[6] ( scan_out6_buffer Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_core.bits_q\[14\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[14\]$_DFF_P__QN ( u_core.bits_q\[14\]$_DFF_P_ QN ) ( u_core.bits_q\[15\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[15\]$_DFF_P__QN ( u_core.bits_q\[15\]$_DFF_P_ QN ) ( scan_out7_buffer A ) + USE SIGNAL ;
    - scan_out[7] ( scan_out7_buffer Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_core.bits_q\[16\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[16\]$_DFF_P__QN ( u_core.bits_q\[16\]$_DFF_P_ QN ) ( u_core.bits_q\[17\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[17\]$_DFF_P__QN ( u_core.bits_q\[17\]$_DFF_P_ QN ) ( scan_out8_buffer A ) + USE SIGNAL ;
    - scan_out[8] ( scan_out8_buffer Y ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_core.bits_q\[18\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[18\]$_DFF_P__QN ( u_core.bits_q\[18\]$_DFF_P_ QN ) ( u_core.bits_q\[19\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[19\]$_DFF_P__QN ( u_core.bits_q\[19\]$_DFF_P_ QN ) ( scan_out9_buffer A ) + USE SIGNAL ;
    - scan_out[9] ( scan_out9_buffer Y ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_core.bits_q\[20\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[20\]$_DFF_P__QN ( u_core.bits_q\[20\]$_DFF_P_ QN ) ( u_core.bits_q\[21\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[21\]$_DFF_P__QN ( u_core.bits_q\[21\]$_DFF_P_ QN ) ( scan_out10_buffer A ) + USE SIGNAL ;
    - scan_out[10] ( scan_out10_buffer Y ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_core.bits_q\[22\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[22\]$_DFF_P__QN ( u_core.bits_q\[22\]$_DFF_P_ QN ) ( u_core.bits_q\[23\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[23\]$_DFF_P__QN ( u_core.bits_q\[23\]$_DFF_P_ QN ) ( scan_out11_buffer A ) + USE SIGNAL ;
    - scan_out[11] ( scan_out11_buffer Y ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_core.bits_q\[24\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[24\]$_DFF_P__QN ( u_core.bits_q\[24\]$_DFF_P_ QN ) ( u_core.bits_q\[25\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[25\]$_DFF_P__QN ( u_core.bits_q\[25\]$_DFF_P_ QN ) ( scan_out12_buffer A ) + USE SIGNAL ;
    - scan_out[12] ( scan_out12_buffer Y ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_core.bits_q\[26\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[26\]$_DFF_P__QN ( u_core.bits_q\[26\]$_DFF_P_ QN ) ( u_core.bits_q\[27\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.bits_q\[27\]$_DFF_P__QN ( u_core.bits_q\[27\]$_DFF_P_ QN ) ( scan_out13_buffer A ) + USE SIGNAL ;
    - scan_out[13] ( scan_out13_buffer Y ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_ring.config_q\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - u_ring.config_q\[0\]$_DFFE_PP__QN ( u_ring.config_q\[0\]$_DFFE_PP_ QN ) ( u_ring.config_q\[1\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - u_ring.config_q\[1\]$_DFFE_PP__QN ( u_ring.config_q\[1\]$_DFFE_PP_ QN ) ( u_ring.config_q\[2\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - u_ring.config_q\[2\]$_DFFE_PP__QN ( u_ring.config_q\[2\]$_DFFE_PP_ QN ) ( scan_out14_buffer A ) + USE SIGNAL ;
    - scan_out[14] ( scan_out14_buffer Y ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_ring.flag_q$_DFF_P_ SI ) + USE SIGNAL ;
    - u_ring.flag_q$_DFF_P__QN ( u_ring.flag_q$_DFF_P_ QN ) ( u_cdc.u_start_sync.stage1_q$_DFF_P_ SI ) + USE SIGNAL ;
    - u_cdc.u_start_sync.stage1_q$_DFF_P__QN ( u_cdc.u_start_sync.stage1_q$_DFF_P_ QN ) ( u_cdc.u_start_sync.stage2_q$_DFF_P_ SI ) ( _sync_inverter_ A ) + USE SIGNAL ;
    - u_cdc.u_start_sync.stage2_q$_DFF_P__QN ( u_cdc.u_start_sync.stage2_q$_DFF_P_ QN ) ( scan_out15_buffer A ) + USE SIGNAL ;
    - scan_out[15] ( scan_out15_buffer Y ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - sync_d ( _sync_inverter_ Y ) ( u_cdc.u_start_sync.stage2_q$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
