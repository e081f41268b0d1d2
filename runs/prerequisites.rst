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
