VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bpf_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1360 BY 1545 ;
END bpf_partition

END LIBRARY
