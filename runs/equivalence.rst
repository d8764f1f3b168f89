Equivalence of the laid-out netlists
====================================

The equivalence checker had proved only the synthesized netlist equal to the
RTL. The placed netlist, the last netlist of the landing test's flow, and the
routed netlists of both revisions were judged only by the sign-off command's
RTL check, which rests on 20,000 random cycles for 990 of its 26,343 compare
points and so is not a full proof. Each of these netlists is now proved
equal to the synthesized netlist, register by register, and the synthesized
netlist equal to the RTL, so that each is equal to the RTL.

Method
------

The flow renames no register, so every flop and clock gate of a laid-out
netlist pairs with one of the synthesized netlist by name. A netlist with
stitched chains differs from the RTL in shift, so the comparison holds
``scan_en`` at 0, as the functional mode does. Synthesis ties ``scan_out``
low and the chains drive it, so that port is taken off both copies
(scripts/remove_port.py). Every other port is compared, with ``test_mode``
free. The memories are compared at their pins. A register-by-register proof
needs no reset, so it holds from any state.

The proof against the RTL (``make equiv``) runs with registers free, from a
reset of both domains, since the RTL holds 14 registers that drive no port
and that synthesis removes.

Runs
----

``make equiv equiv-placed equiv-routed equiv-eco test-equiv`` on eight
threads, on the netlists of runs b9 and e3 (the clean build of commit
5f36a87, which the build folder holds unchanged). Each proof ended with a
checked certificate of equivalence.

=========================  ========================  ==============  ========  ========
Netlist                    Against                   Compare points  Outputs   Time
=========================  ========================  ==============  ========  ========
synthesized                RTL, from reset           3,638           112       50 s
placed (3_place)           synthesized, paired       27,350          103       3 s
routed base (b9)           synthesized, paired       27,350          103       3 s
routed ECO (e3)            synthesized, paired       27,350          103       3 s
=========================  ========================  ==============  ========  ========

The nine fewer outputs are the bits of ``scan_out``. Both sides of each
paired proof hold 8,321 registers (7,907 scan flops and 414 clock gates),
and 2,284 memory pins are compared in every run.

A first version proved each laid-out netlist against the RTL directly, with
the same assumptions. It passed on the placed netlist in 108 s and on the
routed netlists in 131 s and 148 s, but a second run on the routed base,
with the same inputs, was still searching after 47 min and was stopped, as
was a third, on four threads, after 9 min. The checker's guided search left
about 900 compare points undecided each time, and the time of the search
that follows varies from run to run. The paired proof takes seconds and
does not depend on that search.

Bad input
---------

``make test-equiv`` swaps the output buffers of ``apb_pready`` and
``apb_pslverr`` in a copy of the placed netlist and expects the check to
fail with the exit status of a difference. It failed in 4 s, with the
difference at both ports. With the direct proof against the RTL, a first
choice of damage, two bits of ``m_axis_tdata`` swapped, had found no
difference after 30 min and was stopped, since those bits differ only after
a carrier has passed the whole pipeline.

Where it runs
-------------

``make test`` (CI) runs ``equiv``, ``equiv-placed`` and ``test-equiv``.
``make own-checks`` runs ``equiv`` and ``equiv-routed``, and ``make
own-checks-eco`` runs ``equiv`` and ``equiv-eco``, so ``make signoff``
proves both revisions.
