..
   Written by scripts/eco2_mapping_doc.py from the mapping outputs of both grades
   (make eco2-map BASE=2 [GRADE=1200]).

Release 2.1 spare mapping
=========================

Each table lists the spares that the mapping of release 2.1 uses at one level and grade, with the function each serves and the nets on its pins, then the pins of base cells that are cut from their net or joined to another, the mapping's reasoning lines and the touched nets. Unused inputs of a used spare stay on their cluster's tie net, which is therefore touched as well.

sf_bank, 943 ps
---------------

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function
     - pins
   * - spare_c00_ao22_1
     - AO22x1_ASAP7_75t_R
     - AO22 as AND2 valid_next
     - A1=net1100, A2=eco2_valid_any, B1=net1100, B2=eco2_valid_any, Y=eco2_valid_next
   * - spare_c00_inv_0
     - INVx1_ASAP7_75t_R
     - INV event
     - A=eco2_event_raw, Y=eco2_event
   * - spare_c00_nand2_0
     - NAND2x1_ASAP7_75t_R
     - NAND2 load_n
     - A=eco2_event, B=eco2_kept_n, Y=_04098_
   * - spare_c00_nand2_1
     - NAND2x1_ASAP7_75t_R
     - NAND2 merged_1
     - A=net1100, B=eco2_cleared_n, Y=eco2_merged_1
   * - spare_c00_nand2_2
     - NAND2x1_ASAP7_75t_R
     - NAND2 kept_n
     - A=eco2_valid, B=eco2_clear_n, Y=eco2_kept_n
   * - spare_c00_nor2_0
     - NOR2x1_ASAP7_75t_R
     - NOR2 as INV overflow
     - A=eco2_overflow_n, B=eco2_overflow_n, Y=eco2_overflow
   * - spare_c00_nor2_1
     - NOR2x1_ASAP7_75t_R
     - NOR2 open
     - A=net1104, B=eco2_clear, Y=eco2_open
   * - spare_c03_ao22_0
     - AO22x1_ASAP7_75t_R
     - AO22 as AND2 overflow_next
     - A1=eco2_open, A2=eco2_overflow_any, B1=eco2_open, B2=eco2_overflow_any, Y=eco2_overflow_next
   * - spare_c03_nand2_0
     - NAND2x1_ASAP7_75t_R
     - NAND2 overflow_any
     - A=eco2_overflow_n, B=eco2_both_n, Y=eco2_overflow_any
   * - spare_c03_nand2_1
     - NAND2x1_ASAP7_75t_R
     - NAND2 both_n
     - A=eco2_event, B=eco2_valid, Y=eco2_both_n
   * - spare_c03_sdfh_0
     - SDFHx1_ASAP7_75t_R
     - SDFH u_regs.last_overflow
     - CLK=clknet_leaf_7_clk, D=eco2_overflow_next, QN=eco2_overflow_n, SE=net1518, SI=eco2_valid_n
   * - spare_c05_ao22_0
     - AO22x1_ASAP7_75t_R
     - AO22 read_30
     - A1=_04082_, A2=_04082_, B1=eco2_select, B2=eco2_overflow, Y=eco2_read_30
   * - spare_c05_ao22_1
     - AO22x1_ASAP7_75t_R
     - AO22 read_31
     - A1=_04086_, A2=_04086_, B1=eco2_select, B2=eco2_valid, Y=eco2_read_31
   * - spare_c05_inv_0
     - INVx1_ASAP7_75t_R
     - INV clear
     - A=eco2_clear_n, Y=eco2_clear
   * - spare_c05_nand2_0
     - NAND2x1_ASAP7_75t_R
     - NAND2 clear_n
     - A=eco2_select, B=net142, Y=eco2_clear_n
   * - spare_c05_nand2_1
     - NAND2x1_ASAP7_75t_R
     - NAND2 cleared_n
     - A=eco2_clear, B=eco2_event_raw, Y=eco2_cleared_n
   * - spare_c05_nand2_2
     - NAND2x1_ASAP7_75t_R
     - NAND2 as INV cleared
     - A=eco2_cleared_n, B=eco2_cleared_n, Y=eco2_cleared
   * - spare_c05_nor2_0
     - NOR2x1_ASAP7_75t_R
     - NOR2 select
     - A=_03947_, B=_03939_, Y=eco2_select
   * - spare_c05_nor2_1
     - NOR2x1_ASAP7_75t_R
     - NOR2 merged_0
     - A=net1104, B=eco2_cleared, Y=eco2_merged_0
   * - spare_c05_nor2_2
     - NOR2x1_ASAP7_75t_R
     - NOR2 as INV valid
     - A=eco2_valid_n, B=eco2_valid_n, Y=eco2_valid
   * - spare_c05_sdfh_0
     - SDFHx1_ASAP7_75t_R
     - SDFH u_regs.last_valid
     - CLK=clknet_leaf_7_clk, D=eco2_valid_next, QN=eco2_valid_n, SE=net1518, SI=_00083_
   * - spare_c06_nand2_2
     - NAND2x1_ASAP7_75t_R
     - NAND2 valid_any
     - A=eco2_event_raw, B=eco2_kept_n, Y=eco2_valid_any

.. list-table::
   :header-rows: 1

   * - pin
     - change
   * - u_regs.rg_rdata[31]$_DFFE_PP_/D
     - cut from _04086_
   * - u_regs.rg_rdata[31]$_DFFE_PP_/D
     - joined to eco2_read_31
   * - u_regs.rg_rdata[30]$_DFFE_PP_/D
     - cut from _04082_
   * - u_regs.rg_rdata[30]$_DFFE_PP_/D
     - joined to eco2_read_30
   * - _12970_/Y
     - cut from _04098_
   * - _12970_/Y
     - joined to eco2_event_raw
   * - u_regs.last_uncorrectable$_SDFFE_PP0P_/SI
     - cut from _00083_
   * - u_regs.last_uncorrectable$_SDFFE_PP0P_/SI
     - joined to eco2_overflow_n
   * - _12973_/B
     - cut from net2306
   * - _12973_/B
     - joined to eco2_merged_0
   * - _20104_/B1
     - cut from net1104
   * - _20104_/B1
     - joined to eco2_merged_1
   * - spare_c05_ao22_1/A1
     - joined to _04086_ (base net)
   * - spare_c05_ao22_1/A2
     - joined to _04086_ (base net)
   * - spare_c05_ao22_0/A1
     - joined to _04082_ (base net)
   * - spare_c05_ao22_0/A2
     - joined to _04082_ (base net)
   * - spare_c05_nor2_0/A
     - joined to _03947_ (base net)
   * - spare_c05_nor2_0/B
     - joined to _03939_ (base net)
   * - spare_c05_nand2_0/B
     - joined to net142 (base net)
   * - spare_c00_ao22_1/A1
     - joined to net1100 (base net)
   * - spare_c00_ao22_1/B1
     - joined to net1100 (base net)
   * - spare_c00_nor2_1/A
     - joined to net1104 (base net)
   * - spare_c05_sdfh_0/CLK
     - joined to clknet_leaf_7_clk (base net)
   * - spare_c05_sdfh_0/SE
     - joined to net1518 (base net)
   * - spare_c05_sdfh_0/SI
     - joined to _00083_ (base net)
   * - spare_c03_sdfh_0/CLK
     - joined to clknet_leaf_7_clk (base net)
   * - spare_c03_sdfh_0/SE
     - joined to net1518 (base net)
   * - spare_c05_nor2_1/A
     - joined to net1104 (base net)
   * - spare_c00_nand2_1/A
     - joined to net1100 (base net)

Mapping report:

.. code-block:: text

   event net _04098_ (inverted event), driven by _12970_
   pins under reset 11: _12973_/B _12974_/A1 _12976_/A1 _12978_/A1 _12980_/A1 _12982_/A1 _12984_/A1 _12986_/A1 _12988_/A1 _12990_/A _20104_/B1
   source access_n       _03947_
   source offset_6_n     _03939_
   source rg_write       net142
   source reset          net1104
   source rst_n          net1100
   source net2306_n      net1104
   source net1104_n      net1100
   reset pins moved 2: _12973_/B _20104_/B1
   clock leaf clknet_leaf_7_clk (clkbuf_leaf_7_clk)
   chain u_regs.last_set[7]$_SDFFE_PP0P_ -> spare_c05_sdfh_0 -> spare_c03_sdfh_0 -> u_regs.last_uncorrectable$_SDFFE_PP0P_
   spares used 22 (4 ao22, 2 inv, 9 nand2, 5 nor2, 2 sdfh) in clusters c00 c03 c05 c06; touched nets 38

Touched nets (38): ``_00083_``, ``_03939_``, ``_03947_``, ``_04082_``, ``_04086_``, ``_04098_``, ``clknet_leaf_7_clk``, ``eco2_both_n``, ``eco2_clear``, ``eco2_clear_n``, ``eco2_cleared``, ``eco2_cleared_n``, ``eco2_event``, ``eco2_event_raw``, ``eco2_kept_n``, ``eco2_merged_0``, ``eco2_merged_1``, ``eco2_open``, ``eco2_overflow``, ``eco2_overflow_any``, ``eco2_overflow_n``, ``eco2_overflow_next``, ``eco2_read_30``, ``eco2_read_31``, ``eco2_select``, ``eco2_valid``, ``eco2_valid_any``, ``eco2_valid_n``, ``eco2_valid_next``, ``net1100``, ``net1104``, ``net142``, ``net1518``, ``net2306``, ``spare_c00_tie_lo``, ``spare_c03_tie_lo``, ``spare_c05_tie_lo``, ``spare_c06_tie_lo``.

sf_slice, 943 ps
----------------

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function
     - pins
   * - spare_c01_ao22_0
     - AO22x1_ASAP7_75t_R
     - AO22 as OR2 read_1
     - A1=_2413_, A2=_2413_, B1=eco2_id_select, B2=eco2_id_select, Y=eco2_read_1
   * - spare_c01_ao22_1
     - AO22x1_ASAP7_75t_R
     - AO22 as AND2 read_0
     - A1=_2403_, A2=net4568, B1=_2403_, B2=net4568, Y=eco2_read_0
   * - spare_c01_nor2_0
     - NOR2x1_ASAP7_75t_R
     - NOR2 as INV id_select
     - A=net4568, B=net4568, Y=eco2_id_select

.. list-table::
   :header-rows: 1

   * - pin
     - change
   * - u_register_port.reg_rdata[0]$_DFF_P_/D
     - cut from _2403_
   * - u_register_port.reg_rdata[0]$_DFF_P_/D
     - joined to eco2_read_0
   * - u_register_port.reg_rdata[1]$_DFF_P_/D
     - cut from _2413_
   * - u_register_port.reg_rdata[1]$_DFF_P_/D
     - joined to eco2_read_1
   * - spare_c01_nor2_0/A
     - joined to net4568 (base net)
   * - spare_c01_nor2_0/B
     - joined to net4568 (base net)
   * - spare_c01_ao22_1/A1
     - joined to _2403_ (base net)
   * - spare_c01_ao22_1/A2
     - joined to net4568 (base net)
   * - spare_c01_ao22_1/B1
     - joined to _2403_ (base net)
   * - spare_c01_ao22_1/B2
     - joined to net4568 (base net)
   * - spare_c01_ao22_0/A1
     - joined to _2413_ (base net)
   * - spare_c01_ao22_0/A2
     - joined to _2413_ (base net)

Mapping report:

.. code-block:: text

   source id_select_n    net4568
   spares used 3 (2 ao22, 1 nor2) in clusters c01; touched nets 7

Touched nets (7): ``_2403_``, ``_2413_``, ``eco2_id_select``, ``eco2_read_0``, ``eco2_read_1``, ``net4568``, ``spare_c01_tie_lo``.

sf_bank, 833 ps
---------------

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function
     - pins
   * - spare_c00_ao22_1
     - AO22x1_ASAP7_75t_R
     - AO22 as AND2 valid_next
     - A1=net1563, A2=eco2_valid_any, B1=net1563, B2=eco2_valid_any, Y=eco2_valid_next
   * - spare_c00_inv_0
     - INVx1_ASAP7_75t_R
     - INV event
     - A=eco2_event_raw, Y=eco2_event
   * - spare_c00_nand2_0
     - NAND2x1_ASAP7_75t_R
     - NAND2 load_n
     - A=eco2_event, B=eco2_kept_n, Y=_04106_
   * - spare_c00_nand2_1
     - NAND2x1_ASAP7_75t_R
     - NAND2 merged_1
     - A=_10962_, B=eco2_cleared_n, Y=eco2_merged_1
   * - spare_c00_nand2_2
     - NAND2x1_ASAP7_75t_R
     - NAND2 kept_n
     - A=eco2_valid, B=eco2_clear_n, Y=eco2_kept_n
   * - spare_c00_nor2_0
     - NOR2x1_ASAP7_75t_R
     - NOR2 as INV overflow
     - A=eco2_overflow_n, B=eco2_overflow_n, Y=eco2_overflow
   * - spare_c00_nor2_2
     - NOR2x1_ASAP7_75t_R
     - NOR2 open
     - A=net25, B=eco2_clear, Y=eco2_open
   * - spare_c00_sdfh_0
     - SDFHx1_ASAP7_75t_R
     - SDFH u_regs.last_valid
     - CLK=clknet_leaf_6_clk, D=eco2_valid_next, QN=eco2_valid_n, SE=net1970, SI=_00083_
   * - spare_c03_ao22_1
     - AO22x1_ASAP7_75t_R
     - AO22 as AND2 overflow_next
     - A1=eco2_open, A2=eco2_overflow_any, B1=eco2_open, B2=eco2_overflow_any, Y=eco2_overflow_next
   * - spare_c03_nand2_1
     - NAND2x1_ASAP7_75t_R
     - NAND2 overflow_any
     - A=eco2_overflow_n, B=eco2_both_n, Y=eco2_overflow_any
   * - spare_c03_nand2_2
     - NAND2x1_ASAP7_75t_R
     - NAND2 both_n
     - A=eco2_event, B=eco2_valid, Y=eco2_both_n
   * - spare_c05_ao22_0
     - AO22x1_ASAP7_75t_R
     - AO22 read_30
     - A1=_04091_, A2=_04091_, B1=eco2_select, B2=eco2_overflow, Y=eco2_read_30
   * - spare_c05_ao22_1
     - AO22x1_ASAP7_75t_R
     - AO22 read_31
     - A1=_04095_, A2=_04095_, B1=eco2_select, B2=eco2_valid, Y=eco2_read_31
   * - spare_c05_inv_0
     - INVx1_ASAP7_75t_R
     - INV clear
     - A=eco2_clear_n, Y=eco2_clear
   * - spare_c05_nand2_0
     - NAND2x1_ASAP7_75t_R
     - NAND2 cleared_n
     - A=eco2_clear, B=eco2_event_raw, Y=eco2_cleared_n
   * - spare_c05_nand2_1
     - NAND2x1_ASAP7_75t_R
     - NAND2 as INV cleared
     - A=eco2_cleared_n, B=eco2_cleared_n, Y=eco2_cleared
   * - spare_c05_nand2_2
     - NAND2x1_ASAP7_75t_R
     - NAND2 clear_n
     - A=eco2_select, B=net169, Y=eco2_clear_n
   * - spare_c05_nor2_0
     - NOR2x1_ASAP7_75t_R
     - NOR2 select
     - A=net2916, B=_03945_, Y=eco2_select
   * - spare_c05_nor2_1
     - NOR2x1_ASAP7_75t_R
     - NOR2 as INV valid
     - A=eco2_valid_n, B=eco2_valid_n, Y=eco2_valid
   * - spare_c05_nor2_2
     - NOR2x1_ASAP7_75t_R
     - NOR2 merged_0
     - A=net25, B=eco2_cleared, Y=eco2_merged_0
   * - spare_c05_sdfh_0
     - SDFHx1_ASAP7_75t_R
     - SDFH u_regs.last_overflow
     - CLK=clknet_leaf_6_clk, D=eco2_overflow_next, QN=eco2_overflow_n, SE=net1970, SI=eco2_valid_n
   * - spare_c06_nand2_2
     - NAND2x1_ASAP7_75t_R
     - NAND2 valid_any
     - A=eco2_event_raw, B=eco2_kept_n, Y=eco2_valid_any

.. list-table::
   :header-rows: 1

   * - pin
     - change
   * - u_regs.rg_rdata[31]$_DFFE_PP_/D
     - cut from _04095_
   * - u_regs.rg_rdata[31]$_DFFE_PP_/D
     - joined to eco2_read_31
   * - u_regs.rg_rdata[30]$_DFFE_PP_/D
     - cut from _04091_
   * - u_regs.rg_rdata[30]$_DFFE_PP_/D
     - joined to eco2_read_30
   * - _12885_/Y
     - cut from _04106_
   * - _12885_/Y
     - joined to eco2_event_raw
   * - u_regs.last_uncorrectable$_SDFFE_PP0P_/SI
     - cut from _00083_
   * - u_regs.last_uncorrectable$_SDFFE_PP0P_/SI
     - joined to eco2_overflow_n
   * - _12888_/B
     - cut from net1129
   * - _12888_/B
     - joined to eco2_merged_0
   * - _20005_/B2
     - cut from _10964_
   * - _20005_/B2
     - joined to eco2_merged_1
   * - spare_c05_ao22_1/A1
     - joined to _04095_ (base net)
   * - spare_c05_ao22_1/A2
     - joined to _04095_ (base net)
   * - spare_c05_ao22_0/A1
     - joined to _04091_ (base net)
   * - spare_c05_ao22_0/A2
     - joined to _04091_ (base net)
   * - spare_c05_nor2_0/A
     - joined to net2916 (base net)
   * - spare_c05_nor2_0/B
     - joined to _03945_ (base net)
   * - spare_c05_nand2_2/B
     - joined to net169 (base net)
   * - spare_c00_ao22_1/A1
     - joined to net1563 (base net)
   * - spare_c00_ao22_1/B1
     - joined to net1563 (base net)
   * - spare_c00_nor2_2/A
     - joined to net25 (base net)
   * - spare_c00_sdfh_0/CLK
     - joined to clknet_leaf_6_clk (base net)
   * - spare_c00_sdfh_0/SE
     - joined to net1970 (base net)
   * - spare_c00_sdfh_0/SI
     - joined to _00083_ (base net)
   * - spare_c05_sdfh_0/CLK
     - joined to clknet_leaf_6_clk (base net)
   * - spare_c05_sdfh_0/SE
     - joined to net1970 (base net)
   * - spare_c05_nor2_2/A
     - joined to net25 (base net)
   * - spare_c00_nand2_1/A
     - joined to _10962_ (base net)

Mapping report:

.. code-block:: text

   event net _04106_ (inverted event), driven by _12885_
   pins under reset 11: _12888_/B _12889_/A1 _12891_/A1 _12893_/A1 _12895_/A1 _12897_/A1 _12899_/A1 _12901_/A1 _12903_/A1 _12905_/A _20005_/B2
   source access_n       net2916
   source offset_6_n     _03945_
   source rg_write       net169
   source reset          net25
   source rst_n          net1563
   source net1129_n      net25
   source _10964__n      _10962_
   reset pins moved 2: _12888_/B _20005_/B2
   clock leaf clknet_leaf_6_clk (clkbuf_leaf_6_clk)
   chain u_regs.last_set[7]$_SDFFE_PP0P_ -> spare_c00_sdfh_0 -> spare_c05_sdfh_0 -> u_regs.last_uncorrectable$_SDFFE_PP0P_
   spares used 22 (4 ao22, 2 inv, 9 nand2, 5 nor2, 2 sdfh) in clusters c00 c03 c05 c06; touched nets 40

Touched nets (40): ``_00083_``, ``_03945_``, ``_04091_``, ``_04095_``, ``_04106_``, ``_10962_``, ``_10964_``, ``clknet_leaf_6_clk``, ``eco2_both_n``, ``eco2_clear``, ``eco2_clear_n``, ``eco2_cleared``, ``eco2_cleared_n``, ``eco2_event``, ``eco2_event_raw``, ``eco2_kept_n``, ``eco2_merged_0``, ``eco2_merged_1``, ``eco2_open``, ``eco2_overflow``, ``eco2_overflow_any``, ``eco2_overflow_n``, ``eco2_overflow_next``, ``eco2_read_30``, ``eco2_read_31``, ``eco2_select``, ``eco2_valid``, ``eco2_valid_any``, ``eco2_valid_n``, ``eco2_valid_next``, ``net1129``, ``net1563``, ``net169``, ``net1970``, ``net25``, ``net2916``, ``spare_c00_tie_lo``, ``spare_c03_tie_lo``, ``spare_c05_tie_lo``, ``spare_c06_tie_lo``.

sf_slice, 833 ps
----------------

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function
     - pins
   * - spare_c01_ao22_0
     - AO22x1_ASAP7_75t_R
     - AO22 as AND2 read_0
     - A1=_2435_, A2=net5077, B1=_2435_, B2=net5077, Y=eco2_read_0
   * - spare_c01_ao22_1
     - AO22x1_ASAP7_75t_R
     - AO22 as OR2 read_1
     - A1=_2445_, A2=_2445_, B1=eco2_id_select, B2=eco2_id_select, Y=eco2_read_1
   * - spare_c01_inv_0
     - INVx1_ASAP7_75t_R
     - INV id_select
     - A=net5077, Y=eco2_id_select

.. list-table::
   :header-rows: 1

   * - pin
     - change
   * - u_register_port.reg_rdata[0]$_DFF_P_/D
     - cut from _2435_
   * - u_register_port.reg_rdata[0]$_DFF_P_/D
     - joined to eco2_read_0
   * - u_register_port.reg_rdata[1]$_DFF_P_/D
     - cut from _2445_
   * - u_register_port.reg_rdata[1]$_DFF_P_/D
     - joined to eco2_read_1
   * - spare_c01_inv_0/A
     - joined to net5077 (base net)
   * - spare_c01_ao22_0/A1
     - joined to _2435_ (base net)
   * - spare_c01_ao22_0/A2
     - joined to net5077 (base net)
   * - spare_c01_ao22_0/B1
     - joined to _2435_ (base net)
   * - spare_c01_ao22_0/B2
     - joined to net5077 (base net)
   * - spare_c01_ao22_1/A1
     - joined to _2445_ (base net)
   * - spare_c01_ao22_1/A2
     - joined to _2445_ (base net)

Mapping report:

.. code-block:: text

   source id_select_n    net5077
   spares used 3 (2 ao22, 1 inv) in clusters c01; touched nets 7

Touched nets (7): ``_2435_``, ``_2445_``, ``eco2_id_select``, ``eco2_read_0``, ``eco2_read_1``, ``net5077``, ``spare_c01_tie_lo``.
