VERSION 5.8 ;
DESIGN ptu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 328000 220000 ) ;
GROUPS 1 ;
    - RC _120001_ u_ctrl.u_rc_engine.new_code\[0\]$_DFFE_PP_ u_ctrl.u_rc_engine.u_buffer_high.u_macro
         u_ctrl.u_rc_engine.u_buffer_low.u_macro + REGION RC ;
END GROUPS
END DESIGN
