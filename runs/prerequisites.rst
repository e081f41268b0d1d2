Release run prerequisites
=========================

The first run of ``make signoff`` on release 1.0 from a clean checkout on a new machine built both
levels, passed both sign-off runs and then stopped after 53 minutes in ir-located, because SciPy was
not installed. The README named the package, but nothing checked for it before the back end started.

``make signoff`` and ``make ci`` now start with scripts/prerequisites.py. It checks the commands that
later steps run, the flow and kit folders, and every Python package that the target's scripts import,
found from their import statements. Each such package must also be listed in requirements.txt,
from which the README's install command reads. A missing item stops the target before its first stage
with the whole list:

.. code-block:: text

   prerequisites: case MISSING command mpr-absent-command
   prerequisites: case MISSING Python package mpr_absent_package (python3 -m pip install -r requirements.txt)
   prerequisites: case MISSING Python package mpr_absent_package in requirements.txt
   prerequisites: FAIL, 3 prerequisites of make case are missing

``make prerequisites-case`` runs that bad input in every ``make ci``. On this machine the check of
``make signoff`` passes with 12 commands, 3 paths and numpy, scipy and matplotlib.

Python environment
------------------

Release 2.1.1's ``make signoff``, run from a clean checkout on machines whose Python had numpy but
neither scipy nor matplotlib, stopped at this check with both packages missing, because installing
requirements.txt was left to whoever ran it. ``make ci`` and ``make signoff`` now make
``make python-env`` first: a virtual environment in build/python that also sees the machine's own
packages, with requirements.txt's pinned versions (numpy 2.4.6, scipy 1.17.1, matplotlib 3.11.2)
installed into it, and its bin folder first on PATH for every recipe. Its stamp is named by the hash
of requirements.txt.

On this machine, whose Python has numpy but neither scipy nor matplotlib, the release run of release
2.1.2 (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 94310ff with an empty
build folder) began with:

.. code-block:: text

   python3 -m venv --system-site-packages /work/rel/build/python
   /work/rel/build/python/bin/python3 -m pip install --quiet -r requirements.txt
   touch /work/rel/build/python/requirements-f2dadaa2f5de
   prerequisites: signoff has 14 commands, 3 files and 3 Python packages (matplotlib, numpy, scipy)

and ended with ``signoff: every engine, level and check passed`` after 168 minutes. ``.ci/run`` from
a clean clone of the same commit with an empty HOME made the same environment and passed in 1,230 s.
By hand, outside the checks, a clone whose requirements.txt asked for scipy 0.0.0 stopped in
``make prerequisites-signoff`` at pip's "No matching distribution found for scipy==0.0.0" with no
stamp written, so the next run tries the install again.
