Run 22: the drop-limit ECO judged inside the frozen top
=======================================================

Both grades were built from clean checkouts with empty build folders at commit ``325874e``, and the ECO's
configurations were run for their record figures::

   make signoff ECO=eco1 [GRADE=1200] THREADS=6 TOP_THREADS=6 SIGNOFF_THREADS=6 \
     SIGNOFF_FLAGS="--only bench,size,placement,routing,slack,power,constrained,exceptions,sdc --record"

Each build took about 12 minutes to the ECO. The start check found every level of both grades equal to
its release (``start: every level is the release of grade 943``, and of 1200): final DEF and GDS by
SHA-256 against ``runs/release_hashes.csv``.

The slice's routing check failed in both grades
-----------------------------------------------

The bank and discovery configurations passed every check they ran. The slice's ``routing`` check failed
at both grades, with shorts and spacing marks between the top's wires and the ECO'd bank's abstract::

   Short/M2: _1013_ and inst:u_bank1 at 108.783 243.999 um
   Short/M3: inst:u_bank0 and net1122 at 107.937 122.931 um
   Lef58EolKeepOut/M2: inst:u_bank0 and req_data[55] at 107.163 122.346 um

Every mark lies, in the bank's own coordinates, within about 1 um of its bottom edge near the register
port's pins (x from 106.9 to 109.3 um), in each bank instance. The top was routed against the released
bank's abstract, whose obstructions follow the bank's own shapes, so the top's wires run through free
space inside the bank's outline, down to the pins on M5 and along the edges on M2 to M6. The ECO routed
its touched nets (among them the register port's input buffers, beside those pins) into that space,
because the bank's router had never seen the top. The dev run (run 21) judged the bank alone and could
not show it.

The ECO in context
------------------

``scripts/eco_context.py`` now reads the routed top's GDS and writes the top's own shapes and vias inside
every bank instance, in the bank's coordinates, as obstructions for the ECO's router (M2 to M6 and the
cuts between). The attempts that led to the stage as it stands, each judged on the router's marks and
on sign-off's routing check of the slice:

#. All the top's shapes, with the bank's pin boxes cut out: the router could not close (2,045 marks)
   and shorted ``rg_addr[2]``. The top's wires that meet a pin lie on the bank's own port wires, which
   the router took for shorts against the obstructions and tore up.
#. The shapes on the pins' nets traced and left out: the router still moved port nets aside to make
   way. ``lk_tag[6]``'s wire above its pin became 0.084 um long instead of 1.0 um, and the slice's
   routing check found an open (``net1488 (u_bank1/lk_tag[6] ...) does not reach rebuffer1492/Y``),
   since the top's via lands on that wire, which the released abstract gives as part of the pin.
   ``set_dont_touch`` on the other nets did not stop the router; it holds only against antenna repair.
#. Every net near the touched nets held out of the router's view (its wire detached and standing as
   obstructions, the net marked special, the wire put back afterwards): the router could not close and
   left shorts against the held wires.
#. Port and clock nets held, other nets free: the bank's pins and their wires stayed as released, but
   the slice still failed, on M2 wires of the top that the context had lost: the bank's supply pins
   (rails on M1 and M2 in every row) had been counted as pins, and the 150 nm kept free around pins
   then covered almost all of M2.
#. With the supply pins left out, the router could no longer reach three nets beside the register
   port's pins, on both grades: the port's hold and input buffers sit in the band where the top's
   wires run, off the bank's track grid, and a new input taken from them had no way out.

The stage as committed (commit ``d2c782e``):

* A new cell's input that the query puts on a net beside the pins moves past the port's hold and input
  buffers to the first net whose driver lies more than 3 um inside the die (``eco edit`` lines in the
  log: 4 inputs at 943 ps, 3 at 833 ps). A buffer passes its input unchanged, and sign-off's ``equiv``
  and ``rtl`` checks prove the result.
* A touched net that only gains pins (the clock leaf, the scan enable, the register port's nets)
  keeps its wire, and the router adds the branches; a net that loses a pin is routed anew.
* Every port net and clock net is held out of the router's view while the touched nets are routed:
  its wire is detached and stands as obstructions, the net is marked special, and the same wire is
  attached again afterwards. The top's shapes stand as obstructions from after global routing, except
  within 150 nm of a signal pin on the same layer, on the bank's supply pins, or within 10 nm of the
  outline.
* A check before routing lists the marks that the router already finds against the obstructions;
  the untouched nets marked along the edges (the release left them beside the top's wires, which the
  slice's routing check passed) are held as well, so that the router does not tear them up.
* The stage fails if the router leaves any mark. If the first try leaves marks, a second also holds
  the nets that reach into a 1.5 um band along the edges, except where the touched nets' global routes
  run; neither grade needed it at the last commit.

Results at commit ``d2c782e``
-----------------------------

The ECO stage ran again on the same build folders, and the checks below judged its result
(``signoff run ... --only``, each with its own output folder; the bank's runs with ``--record``, whose
rows are in ``runs/signoff.csv``)::

   ECO stage                        943 ps                       833 ps
   cells added                      33 (3 flops, 20 gates,       32 (3 flops, 20 gates,
                                    10 hold buffers)             9 hold buffers)
   new inputs moved past buffers    4                            3
   touched nets                     58 (17 keep their wires)     57 (16 keep their wires)
   nets held                        446 port and clock nets,     456 port and clock nets,
                                    25 beside the top's wires    7 beside the top's wires
   router's marks left              0 (first try)                0 (first try)
   LEF pin shapes                   the release's, line for line the release's, line for line
   new flops in scan                ahead of                     ahead of
                                    u_lost_sets.count[0]         u_uncorrectable.count[5]
   clock leaf                       clknet_leaf_16_clk           clknet_leaf_12_clk
                                    (buffers from the port)      (buffers from the port)

   sf_bank_eco1: placement, size, frozen, routing, bench, slack, power, constrained, exceptions, sdc
                 passed (10 of 10); setup +12.3 ps, hold +9.5 ps (FF), 34.45 mW
   sf_bank_1200_eco1: the same 10 passed; setup +10.1 ps, hold +10.2 ps (FF), 39.05 mW
   sf_slice_eco1 and sf_slice_1200_eco1: routing passed (6 of 6), against the ECO'd bank's abstract

Besides the touched nets, the router moved other nets aside: comparing the start and ECO'd DEF, 209
untouched nets at 943 ps and 192 at 833 ps have different wires, none of them a port or clock net.
Sign-off's ``nets_rerouted`` counts them with the touched nets. Each new cell lies within 0.1 to 10.4
um of the mean of the other cells on its nets (``eco place`` lines); the farthest are hold buffers, whose
loads are the new flops.

The bank's hold at FF moved from the release's +14.1 ps to +9.5 ps at 943 ps, and its setup at SS from
+29.7 ps to +12.3 ps; at 833 ps setup moved from +18.4 to +10.1 ps and hold stayed at +10.2 ps
(release +10.0 ps). At 943 ps both worst paths are the new read path, from ``rg_addr[5]`` to
``u_regs.rg_rdata[1]`` (setup, SS) and ``u_regs.rg_rdata[2]`` (hold, FF), in both modes: the register
port's input reaches the read NANDs with its minimum input delay of 0, and the ECO's hold margin of 10 ps
on the placement estimate left 9.5 ps after extraction. The whole sign-off runs of both grades are run 23.
