VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orpiment_gob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212000 142000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3888 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 140670 FS DO 3888 BY 1 STEP 54 0 ;
PINS 3 ;
    - s_iq_tvalid + NET s_iq_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 50000 42 ) N ;
    - m_beam_tvalid + NET m_beam_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 211976 70000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 100000 42 ) N ;
END PINS
NETS 3 ;
    - s_iq_tvalid ( PIN s_iq_tvalid ) + USE SIGNAL ;
    - m_beam_tvalid ( PIN m_beam_tvalid ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) + USE SIGNAL ;
END NETS
END DESIGN
