# expect = "signal segments above Metal5: rst_n_core on TopMetal1"
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bologna ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 1 ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 50000 99000 ) S ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 0 5000 ) ( 100000 5000 ) ;
END SPECIALNETS
NETS 2 ;
    - rst_n_core ( u_pad_rst_n p2c ) ( u_core.u_reset_control.u_core_sync.stage1 RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 10000 10000 ) ( 20000 * )
      NEW TopMetal1 ( 20000 10000 ) ( * 40000 ) ;
    - host_valid_core ( u_core.u_host_port.valid_q Q ) ( u_pad_host_valid c2p ) + USE SIGNAL
      + ROUTED Metal3 ( 30000 30000 ) ( 60000 * ) ;
END NETS
END DESIGN
