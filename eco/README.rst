.. ===========================================================================
.. README.rst    Engineering change of release 1.1
.. ===========================================================================

===========================================
Ravenna-VENC release 1.1 engineering change
===========================================

The files here made release 1.1, an engineering change on the routed
database of release 1.0 for finding RF-7 of the design review record. They
patch a copy of rtl/ and tb/ (rtl.patch, tb.patch), synthesise the patched
RTL as the reference, give it the released scan chains and clock-gate names
(scan_netlist.tcl, match_netlist.py) and take the released database over to
it (eco.tcl, eco.mk). They run at commit 8bef636, where the root Makefile
includes eco.mk and ``make eco-final`` and ``make signoff`` build and sign
off the change (signoff/venc_eco.toml, run eco-1).

Release 1.2 carries the same change in rtl/ and tb/ and is a new layout, so
nothing here is built or run by the Makefile or by CI any more, and the
patches no longer apply to rtl/. The proof of the count write queue
(formerly eco/formal) is tests/formal/count_queue, run by ``make
formal-queue``.
