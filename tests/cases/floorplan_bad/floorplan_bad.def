VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_rtb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3137540 2098465 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6777 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 2084865 FS DO 6777 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_core.u_buffer.g_bank\[0\].u_lo.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 42780 1543860 ) S ;
    - u_core.u_buffer.g_bank\[0\].u_hi.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 785680 1543860 ) S ;
    - u_core.u_buffer.g_bank\[1\].u_lo.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1668880 1543860 ) FS ;
    - u_core.u_buffer.g_bank\[1\].u_hi.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2411780 1543860 ) FS ;
    - u_core.u_buffer.g_bank\[2\].u_lo.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 42780 136260 ) FN ;
    - u_core.u_buffer.g_bank\[2\].u_hi.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 785680 136260 ) FN ;
    - u_core.u_buffer.g_bank\[3\].u_lo.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1668880 136260 ) N ;
    - u_core.u_buffer.g_bank\[3\].u_hi.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2444440 136260 ) N ;
    - u_core.u_desc.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1328940 845300 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + FIXED ( 1568830 2097465 ) N ;
    - pkt_valid + NET pkt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + FIXED ( 1679230 1000 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 1000 1048900 ) N ;
    - clk_aon + NET clk_aon + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 3136540 1048900 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - pkt_valid ( PIN pkt_valid ) + USE SIGNAL ;
    - hclk ( PIN hclk ) + USE SIGNAL ;
    - clk_aon ( PIN clk_aon ) + USE SIGNAL ;
END NETS
END DESIGN
