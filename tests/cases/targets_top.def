VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ofi_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 406374 321340 ) ;
ROW ROW_0 asap7sc7p5t 1080 300530 N DO 7485 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 300800 FS DO 7485 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 301070 N DO 7485 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 301340 FS DO 7485 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- u_slice0 ofi_slice + FIXED ( 1080 160670 ) N ;
- u_slice1 ofi_slice + FIXED ( 172110 160670 ) N ;
- u_slice2 ofi_slice + FIXED ( 1080 1080 ) N ;
- u_slice3 ofi_slice + FIXED ( 172110 1080 ) FN ;
- u_stitch ofi_stitch + FIXED ( 343140 1080 ) N ;
- buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 21080 300530 ) N ;
- buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 23080 300530 ) N ;
- buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 25080 300530 ) N ;
- buffer_3 BUFx2_ASAP7_75t_SL + PLACED ( 27080 300530 ) N ;
- buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 29080 300530 ) N ;
- buffer_5 BUFx2_ASAP7_75t_SL + PLACED ( 31080 300530 ) N ;
- buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 33080 300530 ) N ;
- buffer_7 BUFx2_ASAP7_75t_SL + PLACED ( 35080 300530 ) N ;
END COMPONENTS
PINS 16 ;
- s_seed_tdata[0] + NET s_seed_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 30000 321090 ) N ;
- s_seed_tdata[1] + NET s_seed_tdata[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 30768 321090 ) N ;
- s_seed_tdata[2] + NET s_seed_tdata[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 31536 321090 ) N ;
- s_seed_tdata[3] + NET s_seed_tdata[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 32304 321090 ) N ;
- s_edge_tdata[0] + NET s_edge_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 200000 321090 ) N ;
- s_edge_tdata[1] + NET s_edge_tdata[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 200768 321090 ) N ;
- s_edge_tdata[2] + NET s_edge_tdata[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 201536 321090 ) N ;
- s_edge_tdata[3] + NET s_edge_tdata[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 202304 321090 ) N ;
- m_flow_tdata[0] + NET m_flow_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 376374 321090 ) N ;
- m_flow_tdata[1] + NET m_flow_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 377142 321090 ) N ;
- m_flow_tdata[2] + NET m_flow_tdata[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 377910 321090 ) N ;
- m_flow_tdata[3] + NET m_flow_tdata[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -250 ) ( 12 250 )
    + FIXED ( 378678 321090 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -250 -12 ) ( 250 12 )
    + FIXED ( 250 300530 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -250 -12 ) ( 250 12 )
    + FIXED ( 250 301394 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -250 -12 ) ( 250 12 )
    + FIXED ( 250 302258 ) N ;
- presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -250 -12 ) ( 250 12 )
    + FIXED ( 250 303122 ) N ;
END PINS
END DESIGN
