# fails with: differs from the netlist sign-off read
0,/ BUFx2_ASAP7_75t_L /s// BUFx4_ASAP7_75t_L /
