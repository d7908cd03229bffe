# SECOND BASE (release 2.0): SPARE CELLS
# Read by each level's base2.mk. The mix of a cluster follows the changes that this block is likely to
# need after tape-out (plan, section Release 2.0, spare cells): one scan flop, an inverter, three NAND2,
# three NOR2, two AO22 (AND-OR, and with an inverter a mux), an XOR2 for a compare, and three buffers that
# serve as delay cells, all in the threshold voltage of the block's registers and hold buffers (RVT), with
# a tie cell of their own. The bar is a cluster within 30 um of every register. Planned 24 um around every
# register, the clusters met it, but a change of release 1.2's size, which takes four clusters, reached
# 83 to 96 um in the bank. Planned 18 um around every register, they stand about twice as dense.
export SPARE_RADIUS_UM = 18
export SPARE_GRID_UM = 3
export SPARE_MIX = SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R \
  AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
