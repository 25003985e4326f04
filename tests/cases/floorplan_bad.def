VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2830000 2066000 ) ;
COMPONENTS 15 ;
    - g_bank\[0\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 500000 60360 ) N ;
    - g_bank\[1\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1203100 60360 ) N ;
    - g_bank\[2\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1906200 60360 ) N ;
    - g_bank\[3\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 500000 550260 ) FS ;
    - g_bank\[4\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1203100 550260 ) N ;
    - g_bank\[5\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1906200 550260 ) FS ;
    - g_bank\[6\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 500000 1095360 ) N ;
    - g_bank\[7\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1203100 1095360 ) N ;
    - g_bank\[8\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1906200 1095360 ) N ;
    - g_bank\[9\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 30000 1585260 ) FS ;
    - g_bank\[10\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 723100 1585260 ) FS ;
    - g_bank\[11\].u_bank.u_sram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1416200 1585260 ) FS ;
    - u_stray sky130_fd_sc_hd__buf_1 + PLACED ( 2500000 1800000 ) N ;
    - u_chain.stage1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 300000 20000 ) N ;
    - u_loose sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 320000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 2830000 1648000 ) W ;
    - fkey_valid + NET fkey_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met3 ( -140 -300 ) ( 140 300 ) + PLACED ( 2830000 800000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 200000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER met2 ( -140 -300 ) ( 140 300 ) + PLACED ( 210000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 2200000 1600000 ) ( 2200000 2060000 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_chain.stage1 CLK ) ( u_loose CLK ) + USE CLOCK ;
    - fkey_valid ( PIN fkey_valid ) ( u_stray A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain.stage1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_chain.stage1 Q ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED met5 ( 300000 20000 ) ( 210000 20000 ) ;
END NETS
END DESIGN
