# Routed rxpe that misses its own targets: a square core far below the
# starting utilization, a scan input on the north edge, and two of the
# four logic cells SLVT.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24320 24320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 21870 FS DO 370 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - ingress.ing_tready\$_DFF_P_ SDFHx4_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - output_buffer BUFx2_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - input_buffer BUFx2_ASAP7_75t_SL + PLACED ( 8640 2160 ) N ;
    - scan_inverter INVx1_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 12000 24248 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 15000 24248 ) N ;
END PINS

END DESIGN
