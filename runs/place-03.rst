Placement with the matcher's third cycle reworked
=================================================

The placed PEAKS 10 design of ``place-02.rst`` missed setup by 0.399 ns in
the matcher's third cycle. That cycle ran four line selections in series
(the late one of bit 5 and those of bits 4 to 0), each an AND and OR tree
over the eight lines, behind the peak selection that feeds them. The rework
compares the lines still tied after the second cycle pairwise on their own
least digits (six bits, 28 comparators), so that line selection runs beside
the peak selection. The winner's peak is held as a one-hot for the next
round's first cycle, and the low cost bits of each line come from its own
minimum. Cycle counts are unchanged.

The unit bench (130,000 random rows at ``PEAKS`` 10, 12 and 16 against the
model) and the twelve top-level runs passed before the run. The run used the
committed flow on four threads, in its own build folder.

Lines from the reports (functional mode, ideal clocks)::

    3_4_place func slow
    max    clk_core       wns   -0.090  tns     -0.206  failing      7  worst cost[290]$_DFFE_PP_/D
    max    matcher        wns    0.007  tns      0.000  failing      0  worst u_greedy_matcher.tied_lines[3]$_DFF_PN0_/D
    max    memory_read    wns    0.940  tns      0.000  failing      0  worst point_read_data[31]$_DFF_P_/D
    max    memory_write   wns    1.901  tns      0.000  failing      0  worst u_point_sram_0.u_ram/A_MEN
    min    memory_write   wns   -0.486  tns    -31.575  failing    122  worst u_point_sram_3.u_ram/A_DIN[34]

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-02.rst``
     - This run
   * - Setup WNS, slow corner (ns)
     - -0.399
     - -0.090
   * - Setup TNS (ns)
     - -3.25
     - -0.21
   * - Matcher group WNS (ns)
     - -0.391
     - +0.007
   * - Synthesized area (um2)
     - 708,000
     - 719,041

The worst path is now the cost array's result register, 0.09 ns short, which
the later repairs are left to close. The memory data inputs' hold misses are
the same as before, ahead of hold repair at the clock tree. The matcher's own
synthesis-only check (``tests/unit/matcher/timing.sh``) still reports less
than its 2.3 ns margin, so that margin does not predict placed slack well;
it stays a listed miss.
