# Layout settings of the 1,100 MHz grade
