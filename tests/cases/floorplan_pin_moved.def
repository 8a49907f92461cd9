VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tignish_spe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 259416 174960 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4724 BY 1 STEP 54 0 ;
ROW ROW_631_7 asap7sc7p5t 255960 172530 FS DO 24 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
    - g_hist_hi.u_hist_set0_hi.u_macro fakeram7_256x256 + FIXED ( 172454 88800 ) FN  ;
    - g_hist_hi.u_hist_set1_hi.u_macro fakeram7_256x256 + FIXED ( 220704 88800 ) N  ;
    - u_hist_set0_lo.u_macro fakeram7_256x256 + FIXED ( 88954 88800 ) FN  ;
    - u_hist_set1_lo.u_macro fakeram7_256x256 + FIXED ( 137204 88800 ) N  ;
    - u_state_bank0.u_macro fakeram7_256x256 + FIXED ( 5454 88800 ) FN  ;
    - u_state_bank1.u_macro fakeram7_256x256 + FIXED ( 53704 88800 ) N  ;
END COMPONENTS

PINS 15 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 84876 42 ) N ;
    - fft_q1[17] + NET fft_q1[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 79980 42 ) N ;
    - fft_valid + NET fft_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3132 42 ) N ;
    - hist_data[63] + NET hist_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 39980 42 ) N ;
    - hist_valid + NET hist_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 191244 42 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 158096 174925 ) N ;
    - paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 72464 174925 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 66896 174925 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 67792 174925 ) N ;
    - pslverr + NET pslverr + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 153424 174925 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 85884 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 162768 174925 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 192528 174925 ) N ;
    - trace_data[95] + NET trace_data[95] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 186348 42 ) N ;
    - trace_valid + NET trace_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90780 42 ) N ;
END PINS

BLOCKAGES 3 ;
    - PLACEMENT + SOFT RECT ( 38704 83800 ) ( 53704 172800 ) ;
    - PLACEMENT + SOFT RECT ( 122204 83800 ) ( 137204 172800 ) ;
    - PLACEMENT + SOFT RECT ( 205704 83800 ) ( 220704 172800 ) ;
END BLOCKAGES

END DESIGN
