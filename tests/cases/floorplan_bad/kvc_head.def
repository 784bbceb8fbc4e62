VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvc_head ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 177552 110970 ) ;
COMPONENTS 10 ;
- u_stage0 fakeram_256x128 + FIXED ( 0 25920 ) FN ;
- u_stage1 fakeram_256x128 + FIXED ( 160812 25920 ) N ;
- u_bank0 fakeregfile_128x64 + FIXED ( 33588 75600 ) FN ;
- u_bank1 fakeregfile_128x64 + FIXED ( 52002 75600 ) N ;
- u_bank2 fakeregfile_128x64 + FIXED ( 61452 75600 ) N ;
- u_bank3 fakeregfile_128x64 + FIXED ( 79866 75600 ) N ;
- u_bank4 fakeregfile_128x64 + FIXED ( 89316 75600 ) FN ;
- u_bank5 fakeregfile_128x64 + FIXED ( 107676 75600 ) N ;
- u_bank6 fakeregfile_128x64 + FIXED ( 117126 75600 ) FN ;
- u_bank7 fakeregfile_128x64 + FIXED ( 135540 75600 ) N ;
END COMPONENTS
PINS 2 ;
- wt_valid + NET wt_valid + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 0 ) ( 9 37 ) + PLACED ( 20000 0 ) N ;
- sts_ready + NET sts_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -9 ) ( 37 9 ) + PLACED ( 30000 110970 ) S ;
END PINS
NETS 0 ;
END NETS
END DESIGN
