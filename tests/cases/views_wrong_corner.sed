# fails with: has nom_voltage 0.77, corner SS is 0.63
s/^library (kmc_FF)/library (kmc_SS)/
