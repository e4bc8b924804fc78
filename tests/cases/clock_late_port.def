# Clock tree with one port register eight buffers late
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fetlar_qfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 19 ;
- clk_root BUFx4_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- core_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
- core_1 SDFHx1_ASAP7_75t_L + PLACED ( 3780 1620 ) N ;
- core_2 SDFHx1_ASAP7_75t_L + PLACED ( 5400 1620 ) N ;
- core_3 SDFHx1_ASAP7_75t_L + PLACED ( 7020 1620 ) N ;
- core_4 SDFHx1_ASAP7_75t_L + PLACED ( 8640 1620 ) N ;
- core_5 SDFHx1_ASAP7_75t_L + PLACED ( 10260 1620 ) N ;
- late_0 BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- late_1 BUFx2_ASAP7_75t_L + PLACED ( 3780 2160 ) N ;
- late_2 BUFx2_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
- late_3 BUFx2_ASAP7_75t_L + PLACED ( 7020 2160 ) N ;
- late_4 BUFx2_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
- late_5 BUFx2_ASAP7_75t_L + PLACED ( 10260 2160 ) N ;
- late_6 BUFx2_ASAP7_75t_L + PLACED ( 11880 2160 ) N ;
- late_7 BUFx2_ASAP7_75t_L + PLACED ( 13500 2160 ) N ;
- in_reg SDFHx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
- ring_root BUFx4_ASAP7_75t_L + PLACED ( 3780 2700 ) N ;
- ring_0 SDFHx1_ASAP7_75t_L + PLACED ( 5400 2700 ) N ;
- ring_1 SDFHx1_ASAP7_75t_L + PLACED ( 7020 2700 ) N ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 5400 ) E ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 3240 ) E ;
- in_data + NET in_data + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 2160 ) E ;
- ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1080 ) E ;
- out_data + NET core_q5 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 21600 5400 ) W ;
- ring_out + NET ring_q1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 21600 2160 ) W ;
END PINS
NETS 23 ;
- clk ( PIN clk ) ( clk_root A ) ;
- clk_main ( clk_root Y ) ( core_0 CLK ) ( core_1 CLK ) ( core_2 CLK ) ( core_3 CLK ) ( core_4 CLK ) ( core_5 CLK ) ( late_0 A ) ;
- core_q0 ( core_0 QN ) ( core_1 D ) ;
- core_q1 ( core_1 QN ) ( core_2 D ) ;
- core_q2 ( core_2 QN ) ( core_3 D ) ;
- core_q3 ( core_3 QN ) ( core_4 D ) ;
- core_q4 ( core_4 QN ) ( core_5 D ) ;
- core_q5 ( core_5 QN ) ( PIN out_data ) ;
- in_q ( core_0 D ) ( in_reg QN ) ;
- clk_late_0 ( late_0 Y ) ( late_1 A ) ;
- clk_late_1 ( late_1 Y ) ( late_2 A ) ;
- clk_late_2 ( late_2 Y ) ( late_3 A ) ;
- clk_late_3 ( late_3 Y ) ( late_4 A ) ;
- clk_late_4 ( late_4 Y ) ( late_5 A ) ;
- clk_late_5 ( late_5 Y ) ( late_6 A ) ;
- clk_late_6 ( late_6 Y ) ( late_7 A ) ;
- clk_late_7 ( late_7 Y ) ( in_reg CLK ) ;
- in_data ( PIN in_data ) ( in_reg D ) ;
- ring_clk ( PIN ring_clk ) ( ring_root A ) ;
- ring_main ( ring_root Y ) ( ring_0 CLK ) ( ring_1 CLK ) ;
- ring_in ( PIN ring_in ) ( ring_0 D ) ;
- ring_q0 ( ring_0 QN ) ( ring_1 D ) ;
- ring_q1 ( ring_1 QN ) ( PIN ring_out ) ;
END NETS
END DESIGN
