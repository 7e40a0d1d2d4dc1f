VERSION 5.8 ;
MACRO DFF_T
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END DFF_T
MACRO XOR_T
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END XOR_T
MACRO INV_T
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INV_T
MACRO DECAPx10_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 1.188 BY 0.27 ;
END DECAPx10_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLER_ASAP7_75t_L
END LIBRARY
