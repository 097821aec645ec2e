# the first net of the name map takes a name that no net of the partition has
0,/^\*1 /s/^\*1 \(.*\)$/*1 \1_renamed/
