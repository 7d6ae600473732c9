# fails with: SS: setup of
s/^library (kmc_FF)/library (kmc_SS)/
s/^\(  nom_temperature *: \)0\.0;/\1100.0;/
s/^\(  nom_voltage *: \)0\.77;/\10.63;/
