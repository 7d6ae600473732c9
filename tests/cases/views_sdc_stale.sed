# fails with: has changed since the view was written
0,/^# source /s/ sha256 [0-9a-f]\{8\}/ sha256 00000000/
