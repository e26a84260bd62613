# Layout settings of the 1,100 MHz grade

# Clock tree
# Lead the register mean by 45 ps at the fast corner, not 65. At 0.909 ns each delay stage
# ahead of the register tree takes about 17 ps at the slow corner from the macro clock
# gates' enables and from the test inputs' paths to the pclk flops, which failed by 39 ps
# with the seven stages that 65 ps took (run 16). The launching flops' clock-to-output
# at the fast corner covers the rest of the macros' 50 ps input hold, and hold repair
# covers any shorter path.
set macro_clock_lead 45
