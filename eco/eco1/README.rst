ECO 1 on release 1.1
====================

These are the scripts, patches and sign-off configurations of ECO 1, the functional ECO
that release 1.2 made on release 1.1's routed layouts of both grades, each at the path it
had in the project's tree. Release 2.0 took ECO 1's function into the sources and was laid
out afresh, so no later layout needs them, and nothing in this tree's build, sign-off or
CI reads this folder. They run from a checkout of commit f190765 (release 1.2 with its
later bench), where ``make signoff`` builds and signs off the ECO levels ``rcmd_eco1`` and
``rcmd_1100_eco1`` from them (run record *ECO 1 on both grades* and the README's *Release 1.2*).
