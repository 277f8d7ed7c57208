records-01: tape-out records of the grade's base and of ECO 1
=============================================================

Written before any change to the ECO scripts for release 1.3, with
``flow/def_digest.py`` (the digest of a final DEF without its comment lines,
and its section counts), from the build folder of release 1.2's sign-off
(signoff-08).

``eco/base_1250.digest``, the 1.25 GHz grade's base
    From ``build/tnr_1250``'s final DEF. Sign-off's report of signoff-08 lists
    that DEF among its inputs with the file's SHA-256 ``87b13c1507c3...``, and
    the DEF read here has the same SHA-256, so it is the database that release
    1.2 signed off and recorded. Its digest: 117,509 components, 44,986 nets,
    955 pins, SHA-256 ``2c83b3d175e5...``. A clean rebuild of commit 2a192bf
    at six threads on another machine gave the same counts and the same digest,
    so the record and that rebuild agree and there is no difference to explain.

``eco/eco1.digest``, ECO 1 on the 1.0625 GHz base
    From ``build/tnr_eco1``'s final DEF, listed in signoff-08's ECO report
    with the SHA-256 ``c1f110ab765b...``, equal to the file read here (the DEF
    has no comment lines, so the digest is the file's own SHA-256). 117,420
    components, 44,991 nets. A rebuild of ECO 1 with the shared ECO scripts
    must give this DEF.

``eco/base.digest``, the 1.0625 GHz base of release 1.2, is unchanged, and
the same build folder's final DEF still matches it (``DIGEST PASS``).

Not done: the grade's base was not rebuilt again at two thread counts here,
since the release database itself was kept; the clean-checkout release runs
of release 1.3 rebuild it and check it against this record.
