VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cowlitz_asr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 1777 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 2000 47630 FS DO 1777 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_ram_a fakeregfile_128x64 + FIXED ( 30000 14300 ) FN + HALO 1000 1000 1000 1000 ;
    - u_ram_b fakeregfile_128x64 + FIXED ( 48360 14300 ) N + HALO 1000 1000 1000 1000 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 10000 5000 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 12000 5000 ) N ;
    - out_buffer BUFx2_ASAP7_75t_L + PLACED ( 14000 5000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 2000 2000 ) N ;
    - gate ICGx1_ASAP7_75t_L + PLACED ( 16000 5000 ) N ;
    - gate_clone_1 ICGx1_ASAP7_75t_L + PLACED ( 18000 5000 ) N ;
END COMPONENTS
PINS 17 ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 0 ) N ;
    - s_axi_wdata[0] + NET s_axi_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 15000 0 ) N ;
    - s_axi_wdata[1] + NET s_axi_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 0 ) N ;
    - m_axi_awvalid + NET m_axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 25000 0 ) N ;
    - m_axi_wdata[0] + NET m_axi_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 0 ) N ;
    - sc_req_valid + NET sc_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 35000 0 ) N ;
    - st_valid + NET st_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 0 ) N ;
    - cm_valid + NET cm_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 45000 0 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 15000 50000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 50000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 25000 50000 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 50000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 35000 50000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 45000 50000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 50000 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( gate CLK ) ( gate_clone_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - chain_0 ( first QN ) ( second SI ) + USE SIGNAL ;
    - chain_1 ( second QN ) ( out_buffer A ) ( first D ) ( second D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( out_buffer Y ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - gated_clk ( gate GCLK ) ( first CLK ) + USE SIGNAL ;
    - gated_clk_1 ( gate_clone_1 GCLK ) ( second CLK ) + USE SIGNAL ;
END NETS
END DESIGN
