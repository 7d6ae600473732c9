# fails with: M3 has .* in the notch
/^    LAYER M3 ;$/a\
      RECT 260.000 150.000 261.000 151.000 ;
