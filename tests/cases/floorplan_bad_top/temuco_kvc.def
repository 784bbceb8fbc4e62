VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN temuco_kvc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 389124 289170 ) ;
COMPONENTS 7 ;
    - u_head0 kvc_head + FIXED ( 36018 62640 ) N ;
    - u_head1 kvc_head + FIXED ( 217458 62640 ) N ;
    - u_head2 kvc_head + FIXED ( 36018 181440 ) N ;
    - u_head3 kvc_head + FIXED ( 217458 181440 ) N ;
    - u_page_map fakeram7_2048x39 + FIXED ( 0 120960 ) FN ;
    - u_free_list0 fakeram7_256x32 + FIXED ( 13986 15120 ) FN ;
    - u_free_list1 fakeram7_256x32 + FIXED ( 26352 15120 ) FN ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
