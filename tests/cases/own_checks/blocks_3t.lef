VERSION 5.8 ;
MACRO hrre_tile
  CLASS BLOCK ;
  SIZE 31.600 BY 63.200 ;
END hrre_tile
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.360 BY 33.600 ;
END fakeregfile_128x64
END LIBRARY
