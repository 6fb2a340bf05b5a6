# SYNTHESIS
# Mapped at SS. LVT comes first, so that flops and clock buffers are LVT.
# Synthesis maps to LVT alone (the Makefile bars RVT and SLVT there), and the
# resizer takes RVT or SLVT by slack within the specification's 35% of SLVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 941

# The stock full-adder map and ABC inside synth give slow carry chains at SS.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Units above about 1,000 gates keep their hierarchy, so that ABC maps them
# one at a time and their cells carry the unit's name.
export SYNTH_HIERARCHICAL = 1
