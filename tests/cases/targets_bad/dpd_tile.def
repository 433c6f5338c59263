VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- u_buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u_buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
- u_buffer2 BUFx2_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
- u_buffer3 BUFx2_ASAP7_75t_SL + PLACED ( 972 0 ) N ;
- u_buffer4 BUFx2_ASAP7_75t_SL + PLACED ( 1296 0 ) N ;
- u_buffer5 BUFx2_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
- u_buffer6 BUFx2_ASAP7_75t_SL + PLACED ( 1944 0 ) N ;
- u_buffer7 BUFx2_ASAP7_75t_SL + PLACED ( 2268 0 ) N ;
- u_buffer8 BUFx2_ASAP7_75t_SL + PLACED ( 2592 0 ) N ;
- u_buffer9 BUFx2_ASAP7_75t_SL + PLACED ( 2916 0 ) N ;
- u_buffer10 BUFx2_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
- u_buffer11 BUFx2_ASAP7_75t_SL + PLACED ( 324 270 ) FS ;
- u_buffer12 BUFx2_ASAP7_75t_SL + PLACED ( 648 270 ) FS ;
- u_buffer13 BUFx2_ASAP7_75t_SL + PLACED ( 972 270 ) FS ;
- u_buffer14 BUFx2_ASAP7_75t_L + PLACED ( 1296 270 ) FS ;
- u_buffer15 BUFx2_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
- u_buffer16 BUFx2_ASAP7_75t_L + PLACED ( 1944 270 ) FS ;
- u_buffer17 BUFx2_ASAP7_75t_L + PLACED ( 2268 270 ) FS ;
- u_buffer18 BUFx2_ASAP7_75t_L + PLACED ( 2592 270 ) FS ;
- u_buffer19 BUFx2_ASAP7_75t_L + PLACED ( 2916 270 ) FS ;
END COMPONENTS
END DESIGN
