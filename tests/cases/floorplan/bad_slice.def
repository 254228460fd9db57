VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ars_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 40000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1666 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1666 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_tx.u_buffer.g_macro\[0\].u_ram.u_macro fakeregfile_64x64 + PLACED ( 2000 4000 ) E ;
- ff_a SDFHx1_ASAP7_75t_R + PLACED ( 40000 0 ) N ;
- ff_b SDFHx1_ASAP7_75t_R + PLACED ( 50000 0 ) N ;
- spare_0_0 NAND2x1_ASAP7_75t_R + PLACED ( 60000 270 ) FS ;
END COMPONENTS
PINS 5 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 44000 40000 ) S ;
- clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 45000 40000 ) S ;
- lnk_tx_data[0] + NET lnk_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 10000 40000 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 46000 40000 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 47000 40000 ) S ;
END PINS
NETS 6 ;
- clk_core ( PIN clk_core ) ( ff_a CLK ) ;
- clk_ring ( PIN clk_ring ) ( ff_b CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( ff_a SI ) ;
- link ( ff_a QN ) ( ff_b SI ) ;
- scan_out[0] ( ff_b QN ) ( PIN scan_out[0] ) ;
- lnk_tx_data[0] ( PIN lnk_tx_data[0] ) ;
END NETS
END DESIGN
