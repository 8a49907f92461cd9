VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tignish_spe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 224586 149040 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4079 BY 1 STEP 54 0 ;
ROW ROW_535_5 asap7sc7p5t 196830 146610 FS DO 474 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
    - u_hist_set0_lo.u_macro fakeram7_256x256 + FIXED ( 113308 62880 ) FN  ;
    - u_hist_set1_lo.u_macro fakeram7_256x256 + FIXED ( 161558 62880 ) N  ;
    - u_state_bank0.u_macro fakeram7_256x256 + FIXED ( 29808 62880 ) FN  ;
    - u_state_bank1.u_macro fakeram7_256x256 + FIXED ( 78058 62880 ) N  ;
END COMPONENTS

PINS 15 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 73596 42 ) N ;
    - fft_q1[17] + NET fft_q1[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 69324 42 ) N ;
    - fft_valid + NET fft_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2988 42 ) N ;
    - hist_data[63] + NET hist_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 221580 42 ) N ;
    - hist_valid + NET hist_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 165468 42 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 136784 149005 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 62864 149005 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 58000 149005 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 58832 149005 ) N ;
    - pslverr + NET pslverr + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 132816 149005 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 74460 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 140816 149005 ) N ;
    - scan_out[15] + NET scan_out_15_port + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 166544 149005 ) N ;
    - trace_data[95] + NET trace_data[95] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 161196 42 ) N ;
    - trace_valid + NET trace_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 78684 42 ) N ;
END PINS

BLOCKAGES 2 ;
    - PLACEMENT + SOFT RECT ( 63058 57880 ) ( 78058 146880 ) ;
    - PLACEMENT + SOFT RECT ( 146558 57880 ) ( 161558 146880 ) ;
END BLOCKAGES

END DESIGN
