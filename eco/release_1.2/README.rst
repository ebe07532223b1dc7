Release 1.2's metal-only change
===============================

These are the patches and scripts of release 1.2's metal-only change,
which wired the output clamp of LLRs from spare cells into release
1.1's routed database (ECO record, in ``runs/``). Their sources are
part of the RTL, model, cases and bench since release 1.3, and every
later layout is a full run that does not need them.

They run at commit 06ee8c6, where they stand under ``eco/`` and
``signoff/`` (``odawara_pdcch_eco.toml``) and ``make eco`` builds
release 1.2 from release 1.1's layout. In this folder they are kept as
they were there: neither the build nor CI reads them.
