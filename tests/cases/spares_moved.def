VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 5 ;
    - spare_g00_nand2 sky130_fd_sc_hd__nand2_1 + FIXED ( 44160 48960 ) N ;
    - spare_g00_tie sky130_fd_sc_hd__conb_1 + FIXED ( 47840 48960 ) N ;
    - spare_g01_inv sky130_fd_sc_hd__inv_1 + FIXED ( 46000 88400 ) N ;
    - spare_g01_tie sky130_fd_sc_hd__conb_1 + FIXED ( 47840 88400 ) N ;
    - u_logic sky130_fd_sc_hd__inv_1 + PLACED ( 20000 48960 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_g00_tie_low ( spare_g00_tie LO ) ( spare_g00_nand2 A ) ( spare_g00_nand2 B ) + USE SIGNAL ;
    - spare_g01_tie_low ( spare_g01_tie LO ) ( spare_g01_inv A ) + USE SIGNAL ;
END NETS
END DESIGN
