# speed grade at 7.233 ns, in the revisions' outline: only what the shorter period calls for differs
# (Specification, Speed grade)
set outline_file flow/outline.tcl

# every macro is clocked 1.2 ns ahead of the registers that take its read data, since the 512-word macros' own
# clock-to-output of up to 6.70 ns, 7.03 ns with the derate, leaves no time for the wire, the uncertainty and the
# capture register's setup in 7.233 ns (Specification, Speed grade, Macro clocking)
set sram_clock_advance 1.2
