VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE asap7sc7p5t
  SIZE 0.054 BY 0.27 ;
  CLASS CORE ;
  SYMMETRY Y ;
END asap7sc7p5t

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  SITE asap7sc7p5t ;
END INVx1_ASAP7_75t_R

MACRO AO221x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
  SITE asap7sc7p5t ;
END AO221x1_ASAP7_75t_R

MACRO AOI221xp5_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.378 BY 0.27 ;
  SITE asap7sc7p5t ;
END AOI221xp5_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
  SITE asap7sc7p5t ;
END TAPCELL_ASAP7_75t_R

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
  SITE asap7sc7p5t ;
END FILLER_ASAP7_75t_R

MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END fakeram_256x64

END LIBRARY
