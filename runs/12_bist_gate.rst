=================================
Memory BIST on the final netlists
=================================

Each partition's BIST controller runs March C- on its 23 macros and the
top's controller on the 8 slot maps, all started by one write of
``CTRL.BIST_START`` (Baitfish-KVE Interface Specification, section 7.3).
The Baitfish-KVE Requirements ask that memory BIST on every macro, started
from the register port, be shown on the final netlist. This record runs the
testbench's BIST on the final netlists of both levels, with every macro
type faulted in turn.

1. Set-up
=========

``make bist-gate`` (``scripts/check_bist_gate.py``) simulates the testbench
``tb/kve_tb.sv`` on the top's ``6_final.v``, in which the four ``kve_part``
instances are black boxes, linked with the partition's ``6_final.v``, so
that all four copies run at gate level. The kit's cell models are read
without specify blocks, with every L and SL cell renamed to its R twin as in
the scan check, and the 100 macros run as the models of ``tb/models``. The
simulation is four-state, and every register starts unknown. The testbench ties ``scan_en`` and
``scan_mode`` to 0 from time zero, as in the functional mode.

With ``+mem_fault=TYPE``, bit 0 of word 1 reads as 1 in every instance of
that macro type, so a fault run must set the fail bits of all the type's
instances and no other. The expected bits follow the numbering of section
6.4 of the Interface Specification, as given in the table below.

===================  =========  ===================================
Fault                Instances  Fail bits (partition *p*, 0 to 3)
===================  =========  ===================================
none                 0          none
fakeregfile_128x64   64         23\ *p* + 0 to 15
fakeram7_128x64      8          23\ *p* + 16 and 17
fakeram_256x64       12         23\ *p* + 18 to 20
fakeram_256x128      8          23\ *p* + 21 and 22
fakeram7_2048x39     8          92 to 99
===================  =========  ===================================

Each fault setting runs two tests, described below.

=============  ==============================================================
Test           Content
=============  ==============================================================
``bist_only``  One BIST run from reset without traffic. The testbench checks
               ``STATUS``, the four fail registers, the run length of at
               least 20,480 cycles and the readies, then reads
               ``BIST_FAIL0`` to ``BIST_FAIL3`` again and prints them. The
               check compares the printed words with its own table.
``bist``       The existing BIST test: writes to read-only and unused
               addresses, a BIST run in mid-step with traffic at the ports
               and a transient fault in every ``fakeram_256x128``, traffic,
               and a second BIST run. The testbench compares the four fail
               registers with its expectation after each run.
=============  ==============================================================

The ``bist_only`` test was added to the testbench because ``+test=bist``
prints no fail register, so its log cannot show which bits were set. Run
time did not call for it. A run passes only when the simulator exits with 0,
the log holds ``BENCH PASS`` and no ``BENCH FAIL``, and, for ``bist_only``,
the 128 fail bits equal the table's. A run still going after ``BIST_TIMEOUT``
(1,200 s) is ended and fails. A missing netlist, a top that defines
``kve_part`` itself, or a count other than 4 partitions, 23 macros a
partition and 8 slot maps fails the check before any simulation.

2. Netlists
===========

The check read the netlists below, which it never writes.

=========  ==============================  ============  ==============================
Level      File                            sha256        Macros
=========  ==============================  ============  ==============================
kve        ``build/kve/6_final.v``         c146d2862663  8 slot maps
kve_part   ``build/kve_part/6_final.v``    2474ca524a61  23 in each of the four copies
=========  ==============================  ============  ==============================

The figures of section 4 come from ``make bist-gate BIST_JOBS=2`` at commit
78101c7 on the layouts of run 23: the partition of run 21 (same netlist) and
the top with the 2.0 um M9 straps and the ECO of commit 54a020c. A first
run, on the top's netlist before that ECO (sha256 b697f1c02010), passed
all twelve runs with the same fail words.

3. Run time
===========

The first run was timed alone: ``bist_only`` without a fault took 9 s of
simulation with ``SIM_THREADS=2`` (21,283 cycles of ``clk_core``), and
``bist`` took 11 s (46,409 cycles). Each time includes the simulator's
compile of the netlists. All twelve runs therefore fit one at a time, far
inside 90 minutes.

==============================  ==========  ==========================
Command                         Wall time   Result
==============================  ==========  ==========================
``make bist-gate``              153 s       pass, 12 of 12 runs
``make bist-gate BIST_JOBS=2``  82 s        pass, 12 of 12 runs
==============================  ==========  ==========================

The first command's largest process held 1.2 GB.

4. Results
==========

The twelve runs of ``make bist-gate BIST_JOBS=2`` in ``build/bistgate``
are listed below. The fail words are printed from ``BIST_FAIL3`` down to
``BIST_FAIL0``.

==========  ===================  ========  ===================================  ====  =======
Test        Fault                Expected  Fail words read back                 s     Verdict
==========  ===================  ========  ===================================  ====  =======
bist_only   none                 0         00000000 00000000 00000000 00000000  8     pass
bist_only   fakeregfile_128x64   64        00000000 001fffe0 3fffc07f ff80ffff  9     pass
bist_only   fakeram7_128x64      8         00000000 00600000 c0000180 00030000  9     pass
bist_only   fakeram_256x64       12        00000000 03800007 00000e00 001c0000  8     pass
bist_only   fakeram_256x128      8         00000000 0c000018 00003000 00600000  7     pass
bist_only   fakeram7_2048x39     8         0000000f f0000000 00000000 00000000  7     pass
bist        none                 0         checked by the testbench             11    pass
bist        fakeregfile_128x64   64        checked by the testbench             12    pass
bist        fakeram7_128x64      8         checked by the testbench             13    pass
bist        fakeram_256x64       12        checked by the testbench             13    pass
bist        fakeram_256x128      8         checked by the testbench             12    pass
bist        fakeram7_2048x39     8         checked by the testbench             9     pass
==========  ===================  ========  ===================================  ====  =======

Every macro's fail bit read back as 0 in the run without a fault, and each
fault run set exactly the bits of its type. Two of the logs:

.. code-block:: text

   # tools/hooks/simulate.sh gate build/bistgate/files.f kve_tb +test=bist_only
   INFO BIST_FAIL0 00000000
   INFO BIST_FAIL1 00000000
   INFO BIST_FAIL2 00000000
   INFO BIST_FAIL3 00000000
   INFO bist_only: 21283 cycles, 0 records, 0 steps
   BENCH PASS

   # tools/hooks/simulate.sh gate build/bistgate/files.f kve_tb +test=bist +mem_fault=fakeram_256x64
   INFO bist: 46409 cycles, 2426 records, 0 steps
   BENCH PASS

The check's closing lines:

.. code-block:: text

   bist gate: 100 macros, 4 kve_part, 64 fakeregfile_128x64, 8 fakeram7_128x64, 12 fakeram_256x64, 8 fakeram_256x128, 8 fakeram7_2048x39
   bist gate: build/kve/6_final.v sha256 c146d2862663
   bist gate: build/kve_part/6_final.v sha256 2474ca524a61
   BIST GATE CHECK PASSED: 12 runs

A run of the RTL with the same testbench gives the same 21,283 cycles and
fail words for ``bist_only``, without a fault and with the slot maps
faulted.

5. Faulty netlists
==================

Two copies of the partition's netlist, edited in ``build/bistgate/mutant``,
were run through the same target (``make bist-gate BIST_PART_NETLIST=...``)
to see the check fail on a real simulation. Each edit is made on the macro
``u_head0.u_score0.u_macro`` (macro 0) and acts in all four partitions,
because they share the module. The results are listed below.

=======================  =============================  ===================
Edit                     Runs                           Result
=======================  =============================  ===================
``wdata_in[0]`` tied 0   all twelve                     fail, 10 of 12 runs
``wen_in`` tied 0        ``bist_only`` without a fault  fail, 1 of 1 run
=======================  =============================  ===================

With the stuck data bit, macro 0 of each partition fails, and only the two
``fakeregfile_128x64`` runs pass, since their expected bits hold that macro
anyway. The unwritten macro leaves its fail bit unknown.

.. code-block:: text

   bist gate:   bist_only fakeram7_128x64: BENCH FAIL cycle 20774: register 10 reads 00830001, expected 00030000 under mask ffffffff
   bist gate:   bist none: BENCH FAIL cycle 23657: register 10 reads 00e00001, expected 00600000 under mask ffffffff
   bist gate:   bist_only none: BENCH FAIL cycle 2936: reg_rdata unknown for address 08
   BIST GATE CHECK FAILED: 10 of 12 runs failed

``make check-bad-inputs`` runs the cases of ``tests/cases/bist_gate``,
whose logs come from the runs above. Each must fail with the message below.

=========================================  =================================================
Case                                       Message
=========================================  =================================================
``fakeram7_128x64.log``, judged as         ``BIST_FAIL0 reads 00030000, expected 001c0000``
``fakeram_256x64``
``stuck_bit.log`` (stuck data bit)         ``register 10 reads 00830001, expected 00030000``
``no_verdict.log`` (log cut short)         ``the run ended without a verdict``
partition netlist missing                  ``no partition netlist``
``hung_simulator``, 5 s limit              ``the simulation ran over 5 s``
=========================================  =================================================

The intact log judged as its own fault passes. ``make check-bad-inputs``
passed as a whole with these cases added (``CHECK_DIR=build/bistgate/checks``).

6. Not covered
==============

The runs check function only, with no delay, no specify block and no SDF.
The models put the same fault in every instance of a type, so a fail bit
exchanged with another instance of the same type, in the same or another
partition, would go unseen. The fault is one stuck-at-1 bit at one address,
and March C-'s other fault classes are not exercised. Only one seed and the
unknown start were run. The core reset during BIST (``+test=reset``) and
the other tests were not run at gate level here. The L and SL cells are
simulated with the R models, whose function is the same.
