VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcn_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170640 170640 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3080 BY 1 STEP 54 0 ;
ROW ROW_615 asap7sc7p5t 2160 168210 FS DO 3080 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - g_bank\[0\].u_bank/u_ram fakeram7_64x256 + FIXED ( 2160 87312 ) N + HALO 2000 2000 2000 2000 ;
    - g_bank\[1\].u_bank/u_ram fakeram7_64x256 + FIXED ( 2160 36480 ) FN + HALO 2000 2000 2000 2000 ;
    - g_bank\[2\].u_bank/u_ram fakeram7_64x256 + FIXED ( 135230 87312 ) N + HALO 2000 2000 2000 2000 ;
    - g_bank\[3\].u_bank/u_ram fakeram7_64x256 + FIXED ( 135230 36480 ) N + HALO 2000 2000 2000 2000 ;
    - u_tag_store.g_macro\[0\].u_ram/u_ram fakeregfile_64x64 + FIXED ( 56780 87312 ) FN + HALO 2000 2000 2000 2000 ;
    - u_tag_store.g_macro\[1\].u_ram/u_ram fakeregfile_64x64 + FIXED ( 85140 87312 ) N + HALO 2000 2000 2000 2000 ;
    - u_tag_store.g_macro\[2\].u_ram/u_ram fakeregfile_64x64 + FIXED ( 105500 87312 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85308 42 ) N ;
    - ingress_valid + NET ingress_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40236 42 ) N ;
    - egress_valid + NET egress_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60204 42 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE CLOCK ;
    - ingress_valid ( PIN ingress_valid ) + USE SIGNAL ;
    - egress_valid ( PIN egress_valid ) + USE SIGNAL ;
END NETS
END DESIGN
