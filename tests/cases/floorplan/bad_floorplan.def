# Bad floorplan for check_floorplan.py: a north context bank stands upside
# down, a payload macro sits off the south edge, ing_tvalid leaves east,
# pt_out[0] is off the column of pt_in[0], and there are no cells or chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220590 140400 ) ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_503_11 asap7sc7p5t 181224 137970 FS DO 689 BY 1 STEP 54 0 ;

COMPONENTS 22 ;
    - u_ctx_table.bank\[0\].u_mem.macro fakeregfile_128x64 + FIXED ( 133760 104640 ) N ;
    - u_ctx_table.bank\[1\].u_mem.macro fakeregfile_128x64 + FIXED ( 142120 104640 ) FN ;
    - u_ctx_table.bank\[2\].u_mem.macro fakeregfile_128x64 + FIXED ( 162480 104640 ) FS ;
    - u_ctx_table.bank\[3\].u_mem.macro fakeregfile_128x64 + FIXED ( 170840 104640 ) FN ;
    - u_ctx_table.bank\[4\].u_mem.macro fakeregfile_128x64 + FIXED ( 129040 2184 ) FS ;
    - u_ctx_table.bank\[5\].u_mem.macro fakeregfile_128x64 + FIXED ( 137400 2184 ) S ;
    - u_ctx_table.bank\[6\].u_mem.macro fakeregfile_128x64 + FIXED ( 157760 2184 ) FS ;
    - u_ctx_table.bank\[7\].u_mem.macro fakeregfile_128x64 + FIXED ( 166120 2184 ) S ;
    - u_dup_filter.u_way01.macro fakeregfile_128x64 + FIXED ( 14160 104640 ) N ;
    - u_dup_filter.u_way23.macro fakeregfile_128x64 + FIXED ( 22520 104640 ) FN ;
    - u_pay_buf.lane\[0\].u_mem.macro fakeregfile_128x64 + FIXED ( 14160 2184 ) FS ;
    - u_pay_buf.lane\[1\].u_mem.macro fakeregfile_128x64 + FIXED ( 22520 2184 ) S ;
    - u_pay_buf.lane\[2\].u_mem.macro fakeregfile_128x64 + FIXED ( 42880 2184 ) FS ;
    - u_pay_buf.lane\[3\].u_mem.macro fakeregfile_128x64 + FIXED ( 51240 2184 ) S ;
    - u_pay_buf.lane\[4\].u_mem.macro fakeregfile_128x64 + FIXED ( 71600 2184 ) FS ;
    - u_pay_buf.lane\[5\].u_mem.macro fakeregfile_128x64 + FIXED ( 79960 7184 ) S ;
    - u_pay_buf.lane\[6\].u_mem.macro fakeregfile_128x64 + FIXED ( 100320 2184 ) FS ;
    - u_pay_buf.lane\[7\].u_mem.macro fakeregfile_128x64 + FIXED ( 108680 2184 ) S ;
    - u_xlate.way\[0\].u_mem.macro fakeram_256x64 + FIXED ( 42880 96240 ) N ;
    - u_xlate.way\[1\].u_mem.macro fakeram_256x64 + FIXED ( 59600 96240 ) FN ;
    - u_xlate.way\[2\].u_mem.macro fakeram_256x64 + FIXED ( 88320 96240 ) N ;
    - u_xlate.way\[3\].u_mem.macro fakeram_256x64 + FIXED ( 105040 96240 ) FN ;
END COMPONENTS

PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -68049 ) ( 800 68049 )
        + LAYER M9 ( -20800 -68049 ) ( -19200 68049 )
        + LAYER M9 ( -40800 -68049 ) ( -39200 68049 )
        + LAYER M9 ( -60800 -68049 ) ( -59200 68049 )
        + LAYER M9 ( -80800 -68049 ) ( -79200 68049 )
        + LAYER M9 ( -100800 -68049 ) ( -99200 68049 )
        + LAYER M9 ( -120800 -68049 ) ( -119200 68049 )
        + LAYER M9 ( -140800 -68049 ) ( -139200 68049 )
        + LAYER M9 ( -160800 -68049 ) ( -159200 68049 )
        + LAYER M9 ( -180800 -68049 ) ( -179200 68049 )
        + LAYER M9 ( -200800 -68049 ) ( -199200 68049 )
        + FIXED ( 217160 70200 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -68049 ) ( 800 68049 )
        + LAYER M9 ( -20800 -68049 ) ( -19200 68049 )
        + LAYER M9 ( -40800 -68049 ) ( -39200 68049 )
        + LAYER M9 ( -60800 -68049 ) ( -59200 68049 )
        + LAYER M9 ( -80800 -68049 ) ( -79200 68049 )
        + LAYER M9 ( -100800 -68049 ) ( -99200 68049 )
        + LAYER M9 ( -120800 -68049 ) ( -119200 68049 )
        + LAYER M9 ( -140800 -68049 ) ( -139200 68049 )
        + LAYER M9 ( -160800 -68049 ) ( -159200 68049 )
        + LAYER M9 ( -180800 -68049 ) ( -179200 68049 )
        + LAYER M9 ( -200800 -68049 ) ( -199200 68049 )
        + FIXED ( 207160 70200 ) N ;
    - hw_awvalid + NET hw_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 220548 96972 ) N ;
    - ing_tvalid + NET ing_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 220548 105324 ) N ;
    - pt_in[0] + NET pt_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6780 140358 ) N ;
    - pt_out[0] + NET pt_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7740 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 103884 42 ) N ;
END PINS

END DESIGN
