VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fec_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 32000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 110 STEP 54 270 ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_stage SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_invert INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_drive BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - llr_valid + NET llr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 16000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 16000 ) N ;
END PINS
NETS 3 ;
    - llr_valid ( PIN llr_valid ) ( u_stage D ) + USE SIGNAL
      + ROUTED M4 ( 0 16000 ) ( 2200 * ) NEW M3 ( 2200 16000 ) ( * 1200 ) ;
    - stage_q ( u_stage QN ) ( u_invert A ) + USE SIGNAL
      + ROUTED M2 ( 2300 1200 ) ( 3300 * ) ;
    - out_valid ( u_invert Y ) ( u_drive A ) ( PIN out_valid ) + USE SIGNAL
      + ROUTED M2 ( 3400 1200 ) ( 4400 * ) NEW M8 ( 4400 1200 ) ( * 16000 ) NEW M4 ( 4400 16000 ) ( 20000 * ) ;
END NETS
END DESIGN
