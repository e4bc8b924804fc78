VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fetlar_qfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220320 179550 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 176850 N DO 4000 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
- u_queue_sp.u_ram_even.u_macro fakeram7_64x256 + FIXED ( 80000 91000 ) FN ;
- u_queue_sp.u_ram_odd.u_macro fakeram7_64x256 + FIXED ( 127250 91000 ) N ;
- u_queue_dp.u_ram_even.u_macro fakeram7_64x256 + FIXED ( 80000 40000 ) N ;
- u_queue_dp.u_ram_odd.u_macro fakeram7_64x256 + FIXED ( 114250 40000 ) N ;
- u_queue_ack.u_macro fakeram_256x128 + FIXED ( 170720 92000 ) FN ;
- u_queue_ctl.u_macro fakeram_256x128 + FIXED ( 201440 92000 ) N ;
- u_queue_sd.u_ram_low.u_macro fakeram_256x64 + FIXED ( 170720 47000 ) FN ;
- u_queue_sd.u_ram_high.u_macro fakeram_256x64 + FIXED ( 201440 47000 ) N ;
- u_queue_dd.u_macro fakeram7_256x32 + FIXED ( 170720 2160 ) W ;
- stray_flop SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) FS ;
END COMPONENTS

PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + FIXED ( 0 89772 ) N ;
- q_sd_valid + NET q_sd_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + FIXED ( 0 60012 ) N ;
- tx_in[0] + NET tx_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M9 ( -12 0 ) ( 12 200 ) + FIXED ( 100012 179350 ) N ;
END PINS

NETS 5 ;
- clk ( PIN clk ) ;
- q_sd_valid ( PIN q_sd_valid ) ;
- tx_in[0] ( PIN tx_in[0] )
  + ROUTED M8 ( 100012 170000 ) ( 100012 150000 ) ;
- stray_link ( stray_flop SI ) ;
- stray_q ( stray_flop QN ) ;
END NETS

END DESIGN
