# fails with: pins off their frozen layer or position
/^  PIN rst$/,/^  END rst$/s/RECT 173\.520 199\.600 173\.544 199\.800/RECT 172.512 199.600 172.536 199.800/
