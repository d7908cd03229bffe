# GRADE: 1.2 GHZ
# Read after config.mk.

# THRESHOLD VOLTAGES
# At 833 ps the slice's port paths into the partitions have no cycle to spare: snoop_ready reaches
# discovery's snoop counter through the top's input buffer and one gate, 56 ps of the 418 ps left after
# the mesh stop's budget (run 16, placed). Repair may use SLVT cells at the top too; LVT still gives the
# flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# HOLD
# With 20 ps the register port's read data left the slice 6.2 ps over hold at FF, flat (run 16), under the
# release's 12.2 ps: their flops sit early in the fast corner against the slice's mean arrival. Outputs
# are repaired with 6 ps more.
export OUTPUT_HOLD_MARGIN_PS = 26
