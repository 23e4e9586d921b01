.. ------------------------------------------------------------------
.. README.rst
.. Revision 2 ECO scripts and patches
.. ------------------------------------------------------------------

======================
ECO of revision 2
======================

This folder holds the scripts and patches of the metal-only ECO that
made revision 2 (release 1.2) from release 1.1's routed layout
(specification, Section 14.1, and run record *ECO of revision 2*).
Revision 3 and its layouts no longer need them. They run at release
1.2's commit ``80d62bf``, where the Makefile includes ``eco/eco.mk`` and
``make eco`` builds and signs off the ECO with its own configuration.
At later commits no make target, flow stage or CI step reads this
folder.
