Rize-VSCH integration notes
===========================

Rize-VSCH is delivered as one hard block, ``vsch_top``, with its eight
partitions inside. You place it in the die column between the lookup
engines and the memory-link controllers, with its north edge facing the
engines. The chip carries two copies, one per DRAM stack. This document
gives what you need to place, connect, program and time the block. Ports,
formats and registers are defined in *Rize-VSCH interface*.

Outline and pins
----------------

The outline is 1,728.2 x 165.2 um (aspect 10.5 : 1, run record top-23), against
the specification's about 8 : 1, which stays open. *Rize-VSCH
specification*, section RTL freeze, carries the figure and its history.

===========  ========================================  ======  ===========
edge         pins                                      layer   count
===========  ========================================  ======  ===========
north        ``lk<p>_*``, port p above partition p,     M5      1,824
             in port order from west to east
south        ``vl<v>_*``, vaults 2q and 2q + 1 below    M5      2,784
             partition q
west         ``ahb_*``, ``core_clk``, ``fab_clk``,      M4      551
             ``core_rst_n``, ``fab_rst_n``,
             ``scan_en``, ``test_mode``, ``scan_in``,
             ``scan_out``
east         none
===========  ========================================  ======  ===========

The block routes signals on M1 to M7. M8 and M9 over the whole outline
carry its power meshes, so no chip signal can cross the block. Supply
bumps stand on a 50 um pitch over the whole outline, alternating VDD and
VSS, and the block's M9 and M8 meshes are fed at their pads. Place the
block so that the chip's bump grid falls on the block's pads.

Clocks and resets
-----------------

``core_clk`` (952 ps) and ``fab_clk`` (2.0 ns) are asynchronous to each
other and enter on the west edge. In scan shift both run at 10 ns. The
block's clock insertion delay is in its Liberty view. Balance the chip's
registers that talk to the block's ports to the block's mean arrival at
its port registers, because the port budgets below count from it.

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. The
block synchronizes both edges of each internally. Their minimum lengths
and what each does alone are in *Rize-VSCH interface*, section Resets.

The memory-link controllers must meet two rules:

- They are reset by the same ``core_rst_n`` as the block, so that no
  request or flit from before a core reset survives it.
- A controller returns no credit on ``vl<v>_req_credit`` while
  ``vl<v>_link_en`` is low. The block's far partitions leave reset up to
  13 core cycles after the release, and a credit returned earlier is lost
  for good. After ``vl<v>_link_en`` rises, the controller returns all its
  credits, at most 255 (32 in the block's verification).

The link also delivers the two flits of a node in adjacent cycles, first
flit then second, and never holds a flit. A link that interleaves the
flits of two nodes ends both lookups with ERROR.

Programming
-----------

After reset the lookup ports are not ready until software enables them.
Program the block in this order:

#. Read ``ID`` until it returns 0x56534348 with OKAY. The slave answers
   ERROR while either clock domain is in reset.
#. Write ``BANK_TIME`` if the vaults need another value than 28. It
   reaches every vault engine.
#. Write ``RESULT_LIMIT``. The limits of the eight partitions for one port
   must add up to 16 or less, and so must one partition's limits over the
   eight ports. The top's register writes the same fields to
   every partition, so keep each field at 2 (the reset value) for traffic
   spread over all partitions. Unequal limits go into each partition's own
   copy (partition register 10).
#. Write ``ALLOWANCE`` if needed. When a port may stop taking results,
   keep ``8 * (ALLOWANCE.count + 2)`` at 256 or below (reset value 30).
#. Write the table descriptors (``DESC<d>_BASE``, ``DESC<d>_BUCKETS``,
   ``DESC<d>_SEED``), then write 1 to ``COMMIT``.
#. Write 1 to ``CTRL.enable``.

You can switch tables under traffic: rewrite the shadow descriptors, then
write ``COMMIT``. Every lookup uses one whole descriptor. A commit can hold
each port's ``lk<p>_req_ready`` low for a few cycles. Change
``BANK_TIME`` and ``RESULT_LIMIT`` only while the block is idle, with
``CTRL.enable`` at 0 and every result delivered. After a core reset alone
every register returns to its reset value, and you must program the block
again.

Memory BIST runs per partition. Write 1 to the partition's ``BIST_CTRL``
and poll ``BIST_STATUS`` until ``done``. The partition first stops taking
new lookups for its two vaults and finishes those it holds, and then tests
its four SRAMs (2,560 cycles a macro). Lookups for that partition wait at
its stop meanwhile and can hold up lookups to other partitions on the same
lane, so run BIST when the lookup traffic can pause.

Throughput
----------

The vault links cap the block at eight node reads a cycle, one every two
cycles per vault. Each port takes at most one lookup a cycle, and each
partition takes at most one lookup and returns at most one result a
cycle.

The steering and return networks have one lane in each direction. With
destinations spread evenly over the partitions, the middle of the block
carries a quarter of all lookups in each direction, so the block takes at
most about four lookups a cycle. The specification's target is 90% of the
node rate at 28 queue entries with uniform addresses and destinations and
lookups of two or more node reads, sustained. The testbench gives 100.4%
with its trie workload (3.65 reads a lookup, seed 1). Over 20,000 cycles
that start 10,000 cycles after the traffic, at the reset ``BANK_TIME``,
``ALLOWANCE`` and ``RESULT_LIMIT``, it gives 93.7 to 94.4% with trie walks
of exactly two reads and 93.3 to 94.2% with hash lookups on chains of
exactly two nodes (seeds 1 to 8 of the simulator); the sign-off command's
bench reads 98.7%, 93.9% and 94.0% (run record top-23). Hash
lookups that end on their first node give 46.4 to 48.1% after the
two-node run over the same seeds and 47.2% in the sign-off command's
bench, against about 50% that the lanes allow.
With traffic spread over all partitions the middle lanes carry what the
block takes. A result that finds no credit at ``RESULT_LIMIT`` 2 waits in
one of its vault engine's four wait entries, and parks only when all four
are taken; parked results count against their port's ``ALLOWANCE`` until
they are sent.

A port that holds ``lk<p>_res_ready`` low stops only its own results. The
port stops taking requests for a vault once its lookups in flight to that
vault reach ``ALLOWANCE``, and the other ports go on.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers.
Your logic may use the budget outside the block, and the block uses the
rest of the period. The minimum delay is zero.

=========================================  ==========  ==========
ports                                      clock       budget
=========================================  ==========  ==========
``lk<p>_*``                                core_clk    430 ps
``vl<v>_*``                                core_clk    475 ps
``ahb_*``                                  fab_clk     800 ps
resets, ``scan_en``, ``test_mode``         own clock   50%
every port in scan shift                   10 ns       2.0 ns
=========================================  ==========  ==========

The block's timing assumes a ``BUFx2_ASAP7_75t_R`` driving each input and
5 fF on each output. Every port except ``lk<p>_res_ready`` is registered
at the first or last flop inside the pin. ``lk<p>_res_ready`` passes an
OR, an AND and an adder chain before the counter of its port's result
buffer.

Hand-off views
--------------

The Makefile builds the hand-off views of the block from a clean
checkout: GDS, LEF, Liberty for each corner, the netlist, SPEF and the
SDC for the functional and shift modes. The SRAM macros have typical
views only,
so timing inside the block carries 10% derate on them and figures that
rest on them are estimates.

Scan uses 228 chains (``scan_in`` and ``scan_out``, 68 of the top's own,
then 20 for each partition) of 642 to 656 flops at 100 MHz, with
``scan_en`` high in shift and ``test_mode`` high through test. The chain
count follows the synthesized flops and may change before RTL freeze.

The block is not signed off. The top is routed with its timing ECO, and
IR drop at both levels and the power virus run pass. The README gives the
status of each target with its run, and lists the Makefile's hand-off
views.
