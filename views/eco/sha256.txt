50118871512452767dc3581c476c694bb61cb0adb2d66ecfac8cd340b20cff91  ddm.gds
52e4a243d8d679681b39c676caf296d39d51d972ca5ca7521ca530036cabe43c  ddm.v
1de5c1badccc8c8564d8227881f0779769778005440a5aed95294d841a113999  ddm_slow_1p08V_125C.spef
b911fe49d547e8ec8601ae098b3598383a69c4e33368c5b06d8e168e9f92b63e  ddm_typ_1p20V_25C.spef
fc5b588384a756ef2f30774a54b8c4b82204eb53390b1c7d5d57fb6cbff839fc  ddm_fast_1p32V_m40C.spef
