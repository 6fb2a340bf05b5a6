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

# Constants and unread ports are carried across the kept units' boundaries. Without this,
# dispatch keeps flip-flops for bits that the correlator ties to 0 (the Gram terms' least
# significant bits), which the rtl check's RTL reader removes, and its random runs then
# differ from the RTL in their first cycle.
export SYNTH_OPT_HIER = 1
