VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kannur_csb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 8640 ) ( 322920 161460 ) ;
PINS 12 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 158220 ) N ;
    - in_client[0] + NET in_client[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 157788 ) N ;
    - gmp_count[9] + NET gmp_count[9] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 16428 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + PLACED ( 2172 161460 ) N ;
    - reg_we + NET reg_we + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + PLACED ( 3852 161460 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + PLACED ( 5532 161460 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + PLACED ( 191580 161460 ) N ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 198300 8640 ) N ;
    - tx_client[0] + NET tx_client[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 199260 8640 ) N ;
    - tx_client[1] + NET tx_client[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 200220 8640 ) N ;
    - tx_phase[5] + NET tx_phase[5] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 209820 8640 ) N ;
    - tx_phase[6] + NET tx_phase[6] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 210780 8640 ) N ;
END PINS
END DESIGN
