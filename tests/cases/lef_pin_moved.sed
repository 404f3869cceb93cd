# deliberate bad input: the first pin rectangle of the abstract moves 0.48 um
0,/RECT  0 742.83 1 743.13 ;/s//RECT  0 743.31 1 743.61 ;/
