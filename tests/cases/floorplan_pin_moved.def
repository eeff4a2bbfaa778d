# Excerpt of a placed chain partition, with ft_out[0] moved 9.6 um above ft_in[0]
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smap_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 891840 1160460 ) ;

COMPONENTS 4 ;
    - g_bank\[0\].u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 94560 434700 ) N + HALO 10000 10000 10000 10000 ;
    - g_bank\[1\].u_sram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 94560 83160 ) FS + HALO 10000 10000 10000 10000 ;
    - u_matrix.u_copy0.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 147840 956340 ) N + HALO 10000 10000 10000 10000 ;
    - u_matrix.u_copy1.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 147840 699300 ) FS + HALO 10000 10000 10000 10000 ;
END COMPONENTS

PINS 5 ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 415380 1160100 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 408660 1160100 ) N ;
    - smp_valid + NET smp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 236460 360 ) N ;
    - ft_in[0] + NET ft_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 585600 ) N ;
    - ft_out[0] + NET ft_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 891480 595200 ) N ;
END PINS

END DESIGN
