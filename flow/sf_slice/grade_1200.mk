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
# release's 12.2 ps: their flops sit early in the fast corner against the slice's mean arrival. 26 ps
# gave 10.0 ps (run 17), so outputs are repaired with 10 ps more than the release's 20.
export OUTPUT_HOLD_MARGIN_PS = 30

# Hold is repaired with 25 ps in hand, not 15: extraction read a top scan path (the register port's read
# data into req_q's scan input) 9 ps worse at FF than the global-route estimate that repair judged by, and
# flat timing left it 2.5 ps over hold (run 17). With 25 ps, flat hold at FF is +14.8 ps, and the top's
# hold buffers take 8.9% of its cell area.
export HOLD_SLACK_MARGIN = 25

# CLOCK TREE
# Discovery's flops spread a little later behind their tap at this grade, and its latest flop set the flat
# skew at 97.0 ps (run 17). Its tap is aimed 4 ps earlier: it then landed at 256.0 ps flat, and the skew
# came to 87.7 ps.
export CLOCK_TAP_AIMS = u_bank0 252 u_bank1 252 u_bank2 252 u_bank3 252 u_discovery 252
