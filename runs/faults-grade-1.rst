..
   ----------------------------------------------------------------------------
   faults-grade-1.rst  -  the grade's planted faults
   ----------------------------------------------------------------------------

=====================================
faults-grade-1: the grade's faults
=====================================

The grade's ten planted faults were run on the build of run ``grade-3`` with
the configuration of commit ``1e28e79``, from a temporary copy of it without the
``release`` keys, because the sign-off command takes ``--only`` only outside a
release run::

    PASS  faults       10 of 10 items passed, 84 s

The faults and their checks are listed in ``tests/faults/README.rst``
(section 3). Each fault made its check print the text that the configuration
quotes. The two RTL faults were seen to pass through release 1.1's patched copy
into the grade's, because their build step takes each patch back from the
grade's copy and fails where it cannot. Release 1.0's own eleven faults, run
the same way with the changed damage script, were all caught.
