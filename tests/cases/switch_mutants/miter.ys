# ============================================================================
# miter.ys : miter of the two copies, as RTLIL and as AIGER
# ============================================================================

# switch_miter.v is read first, with or without TEST_PINS_LOW
read_rtlil switch_gold.il
read_rtlil switch_gate.il
prep -top switch_miter
flatten

# Both clock edges on the global clock, and a start of zeros
clk2fflogic
setundef -zero -init
opt -fast -full
rename -witness
write_rtlil miter.il

# Bit level, assumptions as AIGER constraints
chformal -cover -remove
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
write_aiger -zinit -map miter.aim -ywmap miter.ywa miter.aig
