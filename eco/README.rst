ECO scripts of release 1.3
==========================

These are the scripts, patches, configuration and tests with which release 1.3
was built as a functional ECO (the session register ``session_control``) on
the routed database of release 1.2. Release 2.0 is built from synthesis and no
longer needs them. They are kept here as they stood at commit 71ace6b and run
only there: on a checkout of 71ace6b, ``make signoff`` rebuilds release 1.2 and
then the ECO (README of that commit, section Releases 1.2 and 1.3). In that
commit ``smg_eco.toml`` stood in ``signoff/`` and the two tests in
``tests/eco/``.

Neither ``make`` nor CI on this tree reads this folder, and its paths name the
tree of 71ace6b, so it does not run here.
