# Release 1.0
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m8_strap {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set macro_m5_pitch 2.7
set macro_m7_strap {}
