======
ECO 1
======

ECO 1 made the ``CONTROL[1]`` fill disable (specification, section 4.7) as
a metal-only change of the routed top. It wired 21 spare cells of the base
and added, removed and moved no cell. The files here are the RTL and
testbench patches, the net finder, the ECO stage and its make fragment,
and the sign-off configuration of the changed top (``stlb_eco1.toml``).

The RTL of the top now contains the fill disable, and the layout is built
with it, so these files are no longer part of the build or of CI. They run
at commit cb2dbea, where ``make signoff`` builds the base, applies ECO 1 and
signs off ``stlb_eco1`` (there the configuration lies in ``signoff/``). Run
r16 (``runs/r16_release.rst``) is their last run.
