Pairing and AXI reset fixes
===========================

The ``pairing_axi_reset`` patch mends two faults of release 1.3's RTL for the layouts of
release 2.0, which are made again through the whole flow. It applies after the
``empty_irq`` patch, and on the final revision after the ``velocity`` patch before that,
so the same patch serves both revisions. The frozen RTL, testbench and the two earlier
patches are not edited.

- Pairing (final revision). The de-ramp unit marks each accepted record with whether the
  record of the start just before it was received to its 1,024th sample. The mark travels
  with the record through the record buffer, the sequencer and the peak unit, and the
  pairing unit matches a list only when its record carries it. The 6-bit sequence number
  no longer takes part, because it can't tell the start just before a record from one 64
  starts earlier (specification, section Up/down-chirp pairing).
- AXI reset (both revisions). ``s_axi_bvalid`` and ``s_axi_rvalid`` are gated by the
  registered AXI reset, as the readies are, so that no response is offered from the edge
  at which the block samples ``aresetn`` low (interface specification, section Resets).

The patch also holds the testbench's tests for both faults, which fail on release 1.3's
RTL and pass with the patch. ``pairing_gaps`` puts 64 dropped starts, 64 abandoned records
and 64 starts dropped on busy halves while ``pk_ready`` is low between two records that
would otherwise pair, and moves a clear of ENABLE across a record's last sample.
``axi_reset_responses`` holds a write's and a read's responses across a one-cycle
``aresetn``, with the readies low or high at the edge that samples it. The sign-off
allows twelve bench runs, so each runs after a related test in one run
(``+test=pairing,pairing_gaps`` and ``+test=axi_reset,axi_reset_responses``). The bench's
AXI reset monitor holds both valids low from that edge in every run, and every list of
every run is checked against the list of the start just before it. The patch points the
bench at the case folders of its own copy.

``make REV=base V2=1 eco-source`` copies the sources into ``build/base_v2`` and applies
``empty_irq`` and this patch there. ``make REV=final V2=1 eco-source`` copies them into
``build/final_v2`` and applies ``velocity``, ``empty_irq`` and this patch. The sign-off
configurations ``signoff/bsp_base_v2.toml`` and ``signoff/bsp_final_v2.toml`` read the
RTL, testbench and cases from these copies, and ``make REV=base V2=1 v2-layout`` (or
``REV=final``) lays them out.

The scan input of the ``aclk`` chain is timed on ``aclk`` in ``constraints/func.sdc``
with the same budget as its scan output. That change is in the tree itself, not in the
patch, because the constraints serve only the layouts of release 2.0.
