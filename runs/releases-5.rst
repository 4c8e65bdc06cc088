..
   ----------------------------------------------------------------------------
   releases-5.rst  -  release run of release 1.0 on release 1.5's build
   ----------------------------------------------------------------------------

==============================================================
releases-5: release run of release 1.0 on release 1.5's build
==============================================================

``signoff run signoff/mawenzi_pdcch.toml --release -j 4 --out
build/releases/mawenzi_pdcch`` ran on the clean build of run ``signoff-18``
(commit ``f6c415a``) with an empty home folder, from the moment release 1.0's
sign-off run in ``make signoff`` had passed, beside the three sign-off runs
still going. It ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       16 of 16 items passed, 226 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mawenzi_pdcch: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 16 planted faults are release 1.0's 12 and the four patches of
``tests/faults/`` that each take one mend of the RTL back out
(``release_before_slot_event``, ``status_stale_capture``,
``status_load_holdoff`` and ``packer_past_across_reset``); each made its test
fail. The release runs of the other five configurations were not run, for
lack of time in the session.
