# ---------------------------------------------------------------------------
# fixture_cells.lef : pin use of the hand-written test cells
# ---------------------------------------------------------------------------

VERSION 5.7 ;

MACRO fixture_and4s_1
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN C
    DIRECTION INPUT ;
    USE SIGNAL ;
  END C
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
  END VGND
  PIN VNB
    DIRECTION INOUT ;
    USE GROUND ;
  END VNB
  PIN VPB
    DIRECTION INOUT ;
    USE POWER ;
  END VPB
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
  END VPWR
END fixture_and4s_1

MACRO fixture_nand3f_1
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN C
    DIRECTION INPUT ;
    USE SIGNAL ;
  END C
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
  END VGND
  PIN VNB
    DIRECTION INOUT ;
    USE GROUND ;
  END VNB
  PIN VPB
    DIRECTION INOUT ;
    USE POWER ;
  END VPB
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
  END VPWR
END fixture_nand3f_1

MACRO fixture_pg_1
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN G
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END G
  PIN P
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END P
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
  END VGND
  PIN VNB
    DIRECTION INOUT ;
    USE GROUND ;
  END VNB
  PIN VPB
    DIRECTION INOUT ;
    USE POWER ;
  END VPB
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
  END VPWR
END fixture_pg_1

END LIBRARY
