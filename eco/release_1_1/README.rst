Release 1.1's functional ECO
============================

These are the scripts, patches, make targets and sign-off configurations of the reset-count change, the functional
ECO that release 1.1 applies to both revisions of release 1.0.1 (Cloudbank-NOC releases, "Release 1.1"). The
implementation of the main branch's RTL, which carries the change in ``rtl/`` and ``tb/``, no longer needs them.

They are copied unchanged from commit ``099bd8e`` and keep their paths there below this folder. They run only at
that commit, from the repository's root, where ``make signoff`` builds and signs off release 1.1. They are not part
of the build or of CI at any later commit, and nothing here reads them.

Being copies of a released tree, they repeat lines of ``eco/repair.tcl`` and ``mk/eco_revision.mk`` and of each
other, and they are kept unchanged rather than merged, so that they stay what commit ``099bd8e`` runs.
