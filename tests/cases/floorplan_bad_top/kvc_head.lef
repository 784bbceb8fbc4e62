VERSION 5.8 ;
MACRO kvc_head
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 170.64 BY 106.65 ;
END kvc_head
END LIBRARY
