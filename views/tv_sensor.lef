VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tv_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tv_sensor 0 0 ;
  SIZE 8.000 BY 12.000 ;
  SYMMETRY X Y ;
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.480 11.424 0.504 12.000 ;
    END
  END enable
  PIN select[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.864 11.424 0.888 12.000 ;
    END
  END select[0]
  PIN select[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.248 11.424 1.272 12.000 ;
    END
  END select[1]
  PIN select[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.632 11.424 1.656 12.000 ;
    END
  END select[2]
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.016 11.424 2.040 12.000 ;
    END
  END start
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.400 11.424 2.424 12.000 ;
    END
  END clk
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.784 11.424 2.808 12.000 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.168 11.424 3.192 12.000 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.552 11.424 3.576 12.000 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.936 11.424 3.960 12.000 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.320 11.424 4.344 12.000 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.704 11.424 4.728 12.000 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.088 11.424 5.112 12.000 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.472 11.424 5.496 12.000 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.856 11.424 5.880 12.000 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.240 11.424 6.264 12.000 ;
    END
  END code[9]
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.624 11.424 6.648 12.000 ;
    END
  END done
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.008 11.424 7.032 12.000 ;
    END
  END alarm
  PIN VDD_SENSOR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.328 0.000 1.872 12.000 ;
        RECT 4.528 0.000 5.072 12.000 ;
    END
  END VDD_SENSOR
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 2.928 0.000 3.472 12.000 ;
        RECT 6.128 0.000 6.672 12.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 8.000 12.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 8.000 12.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 8.000 12.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 8.000 12.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 8.000 11.376 ;
  END
END tv_sensor

END LIBRARY
