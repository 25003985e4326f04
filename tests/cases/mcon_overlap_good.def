# Test input of the contact search (make check-mcon-fails): one sky130_fd_sc_hd__sdfstp_1 with
# a via exactly on the contact that the cell's LEF gives, which flow/mcon_overlaps.py must not list.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcon_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 1 ;
    - flop sky130_fd_sc_hd__sdfstp_1 + PLACED ( 1000 2720 ) FS ;
END COMPONENTS
NETS 1 ;
    - set_net ( flop SET_B ) + USE SIGNAL
      + ROUTED met1 ( 10025 3910 ) ( 12000 * )
      NEW li1 ( 10025 3910 ) L1M1_PR ;
END NETS
END DESIGN
