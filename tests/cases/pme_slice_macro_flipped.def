VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pme_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 263628 191160 ) ;
COMPONENTS 16 ;
    - g_lane\[0\].u_table.u_high.u_macro fakeram_256x128 + FIXED ( 0 107136 ) FN ;
    - g_lane\[0\].u_table.u_low.u_macro fakeram_256x128 + FIXED ( 0 23112 ) S ;
    - g_lane\[1\].u_table.u_high.u_macro fakeram_256x128 + FIXED ( 45522 107136 ) N ;
    - g_lane\[1\].u_table.u_low.u_macro fakeram_256x128 + FIXED ( 45522 23112 ) FS ;
    - g_lane\[2\].u_table.u_high.u_macro fakeram_256x128 + FIXED ( 62262 107136 ) FN ;
    - g_lane\[2\].u_table.u_low.u_macro fakeram_256x128 + FIXED ( 62262 23112 ) S ;
    - g_lane\[3\].u_table.u_high.u_macro fakeram_256x128 + FIXED ( 107784 107136 ) N ;
    - g_lane\[3\].u_table.u_low.u_macro fakeram_256x128 + FIXED ( 107784 23112 ) N ;
    - g_lane\[4\].u_table.u_high.u_macro fakeram_256x128 + FIXED ( 124524 107136 ) FN ;
    - g_lane\[4\].u_table.u_low.u_macro fakeram_256x128 + FIXED ( 124524 23112 ) S ;
    - g_lane\[5\].u_table.u_high.u_macro fakeram_256x128 + FIXED ( 170046 107136 ) N ;
    - g_lane\[5\].u_table.u_low.u_macro fakeram_256x128 + FIXED ( 170046 23112 ) FS ;
    - g_lane\[6\].u_table.u_high.u_macro fakeram_256x128 + FIXED ( 186786 107136 ) FN ;
    - g_lane\[6\].u_table.u_low.u_macro fakeram_256x128 + FIXED ( 186786 23112 ) S ;
    - g_lane\[7\].u_table.u_high.u_macro fakeram_256x128 + FIXED ( 232308 107136 ) N ;
    - g_lane\[7\].u_table.u_low.u_macro fakeram_256x128 + FIXED ( 232308 23112 ) FS ;
END COMPONENTS
END DESIGN
