Worst paths before and after the ECO stage on extracted wires
=============================================================

``make worst-paths`` (``scripts/worst_paths.tcl``) lists the ten worst setup
and the five worst hold paths of each mode at SS and FF, one corner a run,
on the final DEF and its extraction. The lists of layout run 8 were made with
the same script on the parasitics of its sign-off slack run
(``runs/paths_run8_*.txt``); those of layout run 10 on the flow's own
``final.spef`` (``runs/paths_*.txt``). The script read the worst run 8 path
at +6.1 ps, as sign-off did.

Cause
-----

On run 8 the worst setup paths at SS were the register access read of the
spectrum memory (``u_corr.access_code[0]`` to ``u_corr.spec_rdata[10]``,
+6.1 ps, and ``spec_rdata[9]``, +16.9 ps), the frame padding flag in the
sample input (+23.7 ps) and the code select of the accumulator drain
(+29.9 ps). All three are select or control signals that fan out over a
long routed net. Each path held a pair of INVx1 repeaters driving 10 to
15 fF with slews up to 174 ps, and those repeaters carried the numbers of the
ECO stage's repair.

The ECO stage extracted the routed layout but did not hand the extraction
to the timer. It went only to the SPEF file, and the repairs of the ECO
stage were timed on the router's estimates, which read these paths 30 to
40 ps better than the extracted layout. The repair sized and buffered the
routed nets for wires it did not see.

Fix
---

The ECO stage now hands the extraction to the timer and uses the router's
repair on extracted wires, which extracts, repairs, routes and extracts
again in each round (``flow/eco.tcl``, with the router's own commands in
``tools/pnr_hooks.tcl``). It keeps 30 ps of setup and 5 ps of hold.
On run 10 the extracted layout read +35.3 ps of setup before the ECO, so no
setup repair was needed, and the stage put 357 hold buffers on the memory
write-data inputs. The register access, padding and drain paths have left the
ten worst. No RTL changed, so the latency stays at 151 sample periods.

Setup, func mode at SS
----------------------

======================================================== ======== ========
endpoint (run 8 order, then run 10)                      run 8    run 10
======================================================== ======== ========
``u_corr.spec_rdata[10]``                                +6.1     not in ten
``u_corr.spec_rdata[9]``                                 +16.9    not in ten
``u_smp_in.padding``                                     +23.7    not in ten
``u_acc.u_drain.drain_data_i[9]``                        +29.9    not in ten
``u_xfe.u_fft.u_twiddle0.u_mult.high_q_sine[19]``        +39.6    not in ten
``u_acc.u_group[0].u_datapath.sum[36]``                  over 42  +38.9
``u_xfe.u_fft.u_twiddle2.u_mult.low_q_cosine[22]``       over 42  +40.5
``u_acc.u_group[0].u_datapath.sum[108]``                 over 42  +40.5
``u_corr.u_lane[7].u_lane.product_iq[22]``               over 42  +41.6
tenth worst                                              +42.0    +42.9
======================================================== ======== ========

Hold, func mode at FF
---------------------

===================================================== ======== ========
endpoint                                              run 8    run 10
===================================================== ======== ========
worst, an accumulator bank's ``wd_in``                +6.8     +7.0
second                                                +6.8     +9.5
fifth                                                 +8.0     +9.6
===================================================== ======== ========

The worst hold paths at FF end at the write-data pins of the accumulator
banks, which ask 50 ps of hold. Their registers sit behind the group's
clock gate, and the bank's clock comes from its own buffer beside the
nearest leaf, about 30 ps later. In shift mode the worst hold at FF is
+10.0 ps (``u_xfe.u_dop_skid``, scan input) and the worst setup has over
1.8 ns in hand, because shift runs at 5 ns.

Sign-off's slack check on run 10 read +40.9 ps of setup and +6.1 ps of hold
(``signoff run signoff/oxlip_rdp.toml --only slack,electrical``), against
+6.1 and +6.8 ps on run 8. The whole run is in ``runs/signoff_run6.rst``.
