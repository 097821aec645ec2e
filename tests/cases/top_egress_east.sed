/^ *- u_egress esq_egress /s/( 474384 /( 477984 /
