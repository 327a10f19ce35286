.. ============================================================================
.. ci_09.rst : continuous integration on 867a9c9, failed by a stale process
.. ============================================================================

==============================
Continuous Integration, Run 9
==============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``867a9c9``
with an empty build folder, at the lowest CPU priority, on an otherwise idle
machine. It took 1,417 s and ended::

  25 passed, 0 listed misses, 1 failed

The failed step was the first one that simulates::

  ci: function_beam_pair: FAIL (1 s), last lines of build/ci/function_beam_pair.log:
      SIGNOFF ERROR: /var/cache/antvireo-ci/ci/signoff/beam_pair.function holds files that signoff did not write; give another --out

An earlier CI run on ``b72f55f`` had been stopped a few minutes in, and one
of its bench compiles was still running when this run emptied and reused
the same build folder; it wrote into this run's ``--out`` folder, which the
sign-off command then refused. The failure is of the run, not of the
commit; the other 25 steps passed, among them ``function_downlink_synth``,
the ECO bench steps, both flows, the ECO layout and both equivalence
proofs. CI ran again on ``67cac34`` (run ``ci_10``) with no process left
from an earlier run.
