AXI4 write rate
===============

The Interface specification said that the AXI4 port sustains one beat
every 3.5 cycles for reads and for writes with every strobe high, and one
every 18 cycles for writes with only some strobes high. Across write
bursts this was wrong. ``kvpu_axi_port`` serves one write burst at a time.
After the last beat it stays in ``WRITE_DRAIN`` until every write of the
burst has been answered and B is loaded (``b_load``), then passes through
``WRITE_IDLE`` before ``aw_pop`` starts the next burst. B therefore
follows the burst's writes, and a read offered after B sees them. The
cost is a fixed number of cycles a burst. No requirement sets an AXI4
rate, so the RTL stands and the specification now states these cycles.

The run
-------

The figures were measured at fad8dc4 in the four-state simulator on the
patched sources of release 1.4 (``build/eco/src``), with a short bench
written for the measurement and not kept. Both resets released, nothing
else running, BREADY and RREADY high, every address and data beat offered
as soon as the port takes it (W after its AW), INCR bursts of size 16 to
distinct words below 0x8000. A run counts cycles from the first address
handshake to the last B or R handshake. The cost of a further burst is the
difference between nine bursts and one, divided by eight.

================================ ========== =========== ===============
Case                             One burst  Nine bursts Further burst
================================ ========== =========== ===============
read, 1 beat                     13         41          3.5
read, 64 beats                   231        2023        224 (3.5 a beat)
write, every strobe, 1 beat      13         101         11
write, every strobe, 2 beats     14         110         12
write, every strobe, 3 beats     20         164         18
write, every strobe, 8 beats     35         299         33
write, every strobe, 64 beats    231        2063        229
write, some strobes, 1 beat      22         182         20
write, some strobes, 64 beats    1156       10388       1154
read and write pairs, 1 beat     14         110         12 a pair
read and write pairs, 64 beats   455        4039        448 a pair
================================ ========== =========== ===============

Writes with every strobe high at 4 to 7 beats took 19, 25, 26 and 32
cycles a further burst, and two 256-beat bursts took 1804 cycles against
903 for one (901 further). Every figure fits 7 cycles for each two beats,
6 for a last odd beat and 5 more, with every strobe high, and 18n + 2
with some strobes high.

Before and after
----------------

============================== ====================== ======================
Case                           Specification before   Specification now
============================== ====================== ======================
one-beat writes, every strobe  3.5 cycles each        11 cycles each
burst of n, every strobe       3.5n                   7 per two beats, 6 for
                                                      a last odd beat, and 5
burst of n, some strobes       18n                    18n + 2
one-beat read and write pairs  7 cycles a pair        12 cycles a pair
============================== ====================== ======================

Unchecked
---------

No test of the project measures these rates, so a later RTL change that
alters them would not be caught. No layout, synthesis or sign-off run was
made, since only the Interface specification changed.

CI in a clean clone of 0f8d416 passed 37 of 37 steps in 909 s and rebuilt
all eight DEFs with the SHA-256 sums of release 1.4's call.
