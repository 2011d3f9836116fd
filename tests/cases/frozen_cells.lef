VERSION 5.8 ;

SITE unit_site
  CLASS CORE ;
  SIZE 0.1 BY 1.0 ;
END unit_site

MACRO INV_TEST
  CLASS CORE ;
  SIZE 0.2 BY 1.0 ;
  SITE unit_site ;
END INV_TEST

MACRO BUF_TEST
  CLASS CORE ;
  SIZE 0.3 BY 1.0 ;
  SITE unit_site ;
END BUF_TEST

MACRO DFF_TEST
  CLASS CORE ;
  SIZE 0.8 BY 1.0 ;
  SITE unit_site ;
END DFF_TEST

MACRO TAP_TEST
  CLASS CORE WELLTAP ;
  SIZE 0.1 BY 1.0 ;
  SITE unit_site ;
END TAP_TEST

MACRO FILL_TEST
  CLASS CORE SPACER ;
  SIZE 0.1 BY 1.0 ;
  SITE unit_site ;
END FILL_TEST

MACRO RAM_TEST
  CLASS BLOCK ;
  SIZE 2.0 BY 1.0 ;
END RAM_TEST

END LIBRARY
