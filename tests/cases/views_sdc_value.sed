# fails with: differs in 1 values from sign-off's func mode
0,/^set_load -pin_load 4\.0000 /s//set_load -pin_load 5.0000 /
