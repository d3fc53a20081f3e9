VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cowlitz_asr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -240 -20000 ) ( 240 20000 ) + FIXED ( 40000 25000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 10000 240 ) N ;
    - s_axi_wdata[0] + NET s_axi_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -240 ) ( 16 240 ) + FIXED ( 15000 240 ) N ;
    - s_axi_wdata[1] + NET s_axi_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 20000 240 ) N ;
    - s_axi_wdata[2] + NET s_axi_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -240 ) ( 16 240 ) + FIXED ( 25000 240 ) N ;
    - m_axi_wvalid + NET m_axi_wvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 30000 240 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 25000 49760 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 50000 49760 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 75000 49760 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + FIXED ( 75384 49760 ) N ;
END PINS
END DESIGN
