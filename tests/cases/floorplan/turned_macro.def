# Slice with a turned RAM, a bank facing away, a row through a keep-out and a misplaced pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 79920 136080 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1440 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 89910 FS DO 1440 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 134730 N DO 1440 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_ram_desc.u_ram fakeram_256x64 + FIXED ( 20000 11880 ) E ;
    - u_ram_pending.u_bank_even fakeregfile_128x64 + FIXED ( 1080 90450 ) N ;
    - u_ram_pending.u_bank_odd fakeregfile_128x64 + FIXED ( 70480 90450 ) N ;
END COMPONENTS
PINS 2 ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 2508 135980 ) N ;
    - copy_valid + NET copy_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 2652 135980 ) N ;
END PINS
END DESIGN
