Floorplan check on a flipped macro
==================================

Run ``check-10``, commit ``12e4e4d``. To see the floorplan check fail, we
copied the placed lane DEF of ``place-06`` and turned the east macro
(``u_records.g_bank[1].g_macro[1]``) from ``N`` to ``FN``, so that its pins
face the lane's east edge instead of the logic region::

  sed 's/\(g_macro\\\[1\\\].u_sram.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' \
    3_place.def > dwe_lane_flipped.def
  python3 flow/check_floorplan.py --level dwe_lane --def dwe_lane_flipped.def \
    --floorplan build/flow/floorplan.json --config flow/dwe_lane/config.mk flow/common.mk

It exits 1, with the two checks that the flip breaks::

  FAIL  macro placement        u_records.g_bank\[1\].g_macro\[1\].u_sram.u_macro is FN, planned N
  FAIL  SRAM pins face logic   blocked: u_records.g_bank\[1\].g_macro\[1\].u_sram.u_macro
  dwe_lane: 2 of the checks failed

The same check passes on the unchanged DEF, and on the placed peak and top.
