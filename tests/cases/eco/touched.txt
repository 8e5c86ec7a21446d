ab
eco1_n2
