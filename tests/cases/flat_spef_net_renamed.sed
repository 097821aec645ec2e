# the first internal net of the name map takes a name that no net of the partition has
0,/^\*[0-9]* _/s/^\(\*[0-9]* _.*\)$/\1_renamed/
