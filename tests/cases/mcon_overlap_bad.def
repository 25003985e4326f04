# Test input of the contact search (make check-mcon-fails): one sky130_fd_sc_hd__sdfstp_1 with
# a via whose cut overlaps the contact that joins the li1 and met1 parts of the SET_B pin (as found in run r110), which flow/mcon_overlaps.py must list.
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
      + ROUTED met1 ( 7850 3910 ) ( 12000 * )
      NEW li1 ( 7850 3910 ) L1M1_PR ;
END NETS
END DESIGN
