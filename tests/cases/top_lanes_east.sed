/^ *- u_lane[13] esq_lane /s/( 252432 /( 255312 /
