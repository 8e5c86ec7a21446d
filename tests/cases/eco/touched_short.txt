eco1_n2
