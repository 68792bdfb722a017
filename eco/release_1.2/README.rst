.. ----------------------------------------------------------------------------
.. README.rst : release 1.2's metal-only patch and the port-buffer study
.. ----------------------------------------------------------------------------

=============================================
Release 1.2 metal-only patch and port study
=============================================

The files in this folder are those of the metal-only change of release
1.2 and of the port-buffer study R42, each at the path that it had below
the checkout's root in commit ``b01e7b5``, the last commit that held them
in place:

- ``eco/uncorrected_alarm.eco``, ``.map`` and ``.patch``: the change of
  the uncorrectable-error alarm, one connection a line, its register map
  and the source patch of its RTL and bench;
- ``eco/upd_data_49_port.eco`` and ``signoff/rxd_1v2_port_study.toml``:
  the study of a spare buffer at the pin of ``upd_data[49]`` (R42);
- ``flow/lib/patch.tcl``, ``release.mk``, ``scripts/check_metal_only.py``,
  ``scripts/perturb_layout.py`` and ``signoff/rxd_1v2.toml``: the patch
  stage, its make targets, the metal-only check with the layout that it
  must fail on, and the release's sign-off configuration.

They run on a checkout of ``d33f7d1`` (release 1.2) or ``b01e7b5``, where
``make`` then ``make signoff-release`` builds and signs off the release.
The layout of release 1.3 and later was made anew on every mask, with the
alarm in the RTL, and needs none of them: neither ``make`` nor CI reads
this folder.
