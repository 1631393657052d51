# SRAM g_in[6] moved into the keep-out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jiaxing_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 848 BY 1 STEP 54 0 ;
ROW ROW_62_west asap7sc7p5t 1080 17820 N DO 68 BY 1 STEP 54 0 ;
ROW ROW_62_east asap7sc7p5t 28836 17820 N DO 334 BY 1 STEP 54 0 ;
ROW ROW_63_west asap7sc7p5t 1080 18090 FS DO 68 BY 1 STEP 54 0 ;
ROW ROW_63_east asap7sc7p5t 28836 18090 FS DO 334 BY 1 STEP 54 0 ;
ROW ROW_151_west asap7sc7p5t 1080 41850 FS DO 68 BY 1 STEP 54 0 ;
ROW ROW_151_east asap7sc7p5t 28836 41850 FS DO 334 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 42120 N DO 848 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 1080 58590 FS DO 848 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 1250 STEP 48 LAYER M4 ;
TRACKS X 12 DO 1000 STEP 48 LAYER M5 ;
COMPONENTS 25 ;
    - g_in\[0\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 2000 42000 ) FN ;
    - g_in\[1\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 10080 42000 ) N ;
    - g_in\[2\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 16160 42000 ) FN ;
    - g_in\[3\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 24240 42000 ) N ;
    - g_in\[4\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 30320 42000 ) FN ;
    - g_in\[5\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 38400 42000 ) N ;
    - g_in\[6\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 24000 19200 ) FN ;
    - g_in\[7\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 38400 19200 ) N ;
    - g_in\[8\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 2000 1104 ) FN ;
    - g_in\[9\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 10080 1104 ) N ;
    - g_in\[10\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 16160 1104 ) FN ;
    - g_in\[11\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 24240 1104 ) N ;
    - g_in\[12\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 30320 1104 ) FN ;
    - g_in\[13\].u_qstate.u_qram.u_ram fakeregfile_32x46 + FIXED ( 38400 1104 ) N ;
    - tap_63_west_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 18090 ) FS ;
    - tap_63_west_1 TAPCELL_ASAP7_75t_L + FIXED ( 4644 18090 ) FS ;
    - tap_63_east_0 TAPCELL_ASAP7_75t_L + FIXED ( 28836 18090 ) FS ;
    - tap_63_east_1 TAPCELL_ASAP7_75t_L + FIXED ( 46764 18090 ) FS ;
    - lfsr_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 1188 18090 ) FS ;
    - lfsr_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 2538 18090 ) FS ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 3888 18090 ) FS ;
    - lfsr_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 28944 18090 ) FS ;
    - lfsr_q\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 30294 18090 ) FS ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 31644 18090 ) FS ;
    - scan_en_buffer BUFx2_ASAP7_75t_L + PLACED ( 31914 18090 ) FS ;
END COMPONENTS
PINS 53 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -272 -28920 ) ( 272 28920 ) + FIXED ( 12000 30000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M7 ( -272 -28920 ) ( 272 28920 ) + FIXED ( 24000 30000 ) N ;
    - in_valid[0] + NET in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 56016 ) N ;
    - in_output[0] + NET in_output[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 55008 ) N ;
    - in_output[1] + NET in_output[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 54000 ) N ;
    - in_output[2] + NET in_output[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 53040 ) N ;
    - in_output[3] + NET in_output[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 52032 ) N ;
    - in_output[4] + NET in_output[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 51024 ) N ;
    - in_credit[0] + NET in_credit[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 50016 ) N ;
    - in_valid[1] + NET in_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 40032 ) N ;
    - in_output[5] + NET in_output[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 39024 ) N ;
    - in_output[6] + NET in_output[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 38016 ) N ;
    - in_output[7] + NET in_output[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 37008 ) N ;
    - in_output[8] + NET in_output[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 36000 ) N ;
    - in_output[9] + NET in_output[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 35040 ) N ;
    - in_credit[1] + NET in_credit[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 34032 ) N ;
    - xbar_valid[0] + NET xbar_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 50016 ) N ;
    - xbar_input[0] + NET xbar_input[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 49008 ) N ;
    - xbar_input[1] + NET xbar_input[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 48000 ) N ;
    - xbar_input[2] + NET xbar_input[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 47040 ) N ;
    - xbar_input[3] + NET xbar_input[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 46032 ) N ;
    - xbar_input[4] + NET xbar_input[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 45024 ) N ;
    - eg_stop[0] + NET eg_stop[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 44016 ) N ;
    - xbar_valid[1] + NET xbar_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 30000 ) N ;
    - xbar_input[5] + NET xbar_input[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 29040 ) N ;
    - xbar_input[6] + NET xbar_input[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 28032 ) N ;
    - xbar_input[7] + NET xbar_input[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 27024 ) N ;
    - xbar_input[8] + NET xbar_input[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 26016 ) N ;
    - xbar_input[9] + NET xbar_input[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 25008 ) N ;
    - eg_stop[1] + NET eg_stop[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 47900 24000 ) N ;
    - gnt_valid[0] + NET gnt_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 5004 100 ) N ;
    - gnt_output[0] + NET gnt_output[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 6012 100 ) N ;
    - gnt_output[1] + NET gnt_output[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 7020 100 ) N ;
    - gnt_output[2] + NET gnt_output[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 7980 100 ) N ;
    - gnt_output[3] + NET gnt_output[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 8988 100 ) N ;
    - gnt_output[4] + NET gnt_output[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 9996 100 ) N ;
    - gnt_valid[1] + NET gnt_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 20028 100 ) N ;
    - gnt_output[5] + NET gnt_output[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 20988 100 ) N ;
    - gnt_output[6] + NET gnt_output[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 21996 100 ) N ;
    - gnt_output[7] + NET gnt_output[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 23004 100 ) N ;
    - gnt_output[8] + NET gnt_output[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 24012 100 ) N ;
    - gnt_output[9] + NET gnt_output[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 24972 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 3996 59900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 5004 59900 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 19980 59900 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 20988 59900 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 21996 59900 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 23004 59900 ) N ;
    - ahb_haddr[0] + NET ahb_haddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 24012 59900 ) N ;
    - ahb_haddr[1] + NET ahb_haddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 24972 59900 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 30012 59900 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 30972 59900 ) N ;
    - ahb_hreadyout + NET ahb_hreadyout + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 34980 59900 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER M1 RECT ( 4800 18000 ) ( 28800 42000 ) ;
    - LAYER M2 RECT ( 4800 18000 ) ( 28800 42000 ) ;
    - LAYER M3 RECT ( 4800 18000 ) ( 28800 42000 ) ;
    - LAYER M4 RECT ( 4800 18000 ) ( 28800 42000 ) ;
    - PLACEMENT RECT ( 4800 18000 ) ( 28800 42000 ) ;
    - LAYER M5 + EXCEPTPGNET RECT ( 24800 26000 ) ( 28800 30000 ) ;
    - LAYER M6 + EXCEPTPGNET RECT ( 24800 26000 ) ( 28800 30000 ) ;
    - LAYER M7 + EXCEPTPGNET RECT ( 24800 26000 ) ( 28800 30000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 26020 1080 ) ( 26020 58920 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 18090 ) ( 4752 18090 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 28836 18090 ) ( 46872 18090 )
      NEW M5 120 + SHAPE STRIPE ( 16020 1080 ) ( 16020 58920 )
      NEW M7 544 + SHAPE STRIPE ( 12000 1080 ) ( 12000 58920 )
      NEW M5 0 + SHAPE STRIPE ( 16020 50000 ) VIA56 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 26500 1080 ) ( 26500 58920 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 18360 ) ( 4752 18360 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 28836 18360 ) ( 46872 18360 )
      NEW M7 544 + SHAPE STRIPE ( 24000 1080 ) ( 24000 58920 ) ;
END SPECIALNETS
NETS 13 ;
    - clk ( PIN clk ) ( lfsr_q\[0\] CLK ) ( lfsr_q\[1\] CLK ) ( lfsr_q\[2\] CLK ) ( lfsr_q\[3\] CLK ) + USE CLOCK ;
    - in_valid[0] ( PIN in_valid[0] ) ( lfsr_q\[0\] D ) + USE SIGNAL ;
    - in_valid[1] ( PIN in_valid[1] ) ( lfsr_q\[2\] D ) + USE SIGNAL
      + ROUTED M4 ( 100 40032 ) ( 3012 40032 ) VIA45
      NEW M5 ( 3012 40032 ) ( 3012 18216 ) VIA56
      NEW M6 ( 3012 18216 ) ( 29532 18216 )
      NEW M5 ( 29532 18216 ) VIA56
      NEW M5 ( 29532 18216 ) VIA45
      NEW M4 ( 29532 18216 ) VIA34
      NEW M3 ( 29532 18216 ) ( 29532 18288 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( lfsr_q\[0\] SI ) + USE SIGNAL ;
    - lfsr_q_0_qn ( lfsr_q\[0\] QN ) ( lfsr_q\[1\] D ) ( lfsr_q\[1\] SI ) + USE SIGNAL ;
    - lfsr_q_1_qn ( lfsr_q\[1\] QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( lfsr_q\[2\] SI ) + USE SIGNAL ;
    - lfsr_q_2_qn ( lfsr_q\[2\] QN ) ( lfsr_q\[3\] D ) ( lfsr_q\[3\] SI ) + USE SIGNAL ;
    - lfsr_q_3_qn ( lfsr_q\[3\] QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_en_buffer Y ) ( lfsr_q\[0\] SE ) ( lfsr_q\[1\] SE ) ( lfsr_q\[2\] SE ) ( lfsr_q\[3\] SE ) + USE SIGNAL ;
END NETS
END DESIGN
