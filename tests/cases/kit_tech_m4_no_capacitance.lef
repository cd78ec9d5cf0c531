# Technology LEF excerpt whose layer M4 has no capacitance
# The values are test input only, not the kit's.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
 DATABASE MICRONS 1000 ;
END UNITS

PROPERTYDEFINITIONS
  LAYER LEF58_SPACING STRING ;
END PROPERTYDEFINITIONS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  CAPACITANCE CPERSQDIST 1.0e-4 ; # area term
  EDGECAPACITANCE 2.0e-5 ;
END M1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  PROPERTY LEF58_SPACING " SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.02 ; " ;
  CAPACITANCE CPERSQDIST PWL ( ( 0.018 1.1e-4 ) ( 0.036 0.9e-4 ) ) ;
END M2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  CAPACITANCE CPERSQDIST 1.2e-4 ;
END M3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  # CAPACITANCE CPERSQDIST 1.3e-4 ;
  PROPERTY LEF58_SPACING " CAPACITANCE CPERSQDIST 1.3e-4 ; " ;
END M4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  CAPACITANCE CPERSQDIST 1.4e-4 ;
END M5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  CAPACITANCE CPERSQDIST 1.5e-4 ;
END M6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  CAPACITANCE CPERSQDIST 1.6e-4 ;
END M7

END LIBRARY
