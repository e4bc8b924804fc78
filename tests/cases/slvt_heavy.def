# Placed cells, three of five in SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fetlar_qfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 7 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- fill_0 FILLER_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
- lvt_0 INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- lvt_1 BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
- slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
- slvt_1 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1350 ) FS ;
- slvt_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
END DESIGN
