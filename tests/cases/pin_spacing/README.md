# Pin-spacing self-test views

Unlike the other folders under `tests/cases`, these two LEFs are written by hand, not by
`model/gen_cases.py`, and the case checks leave the folder out. `tests/pin_spacing/run.sh`
(`make pin-spacing-check`, part of `make test`) runs `flow/check_views.py` on each. The check
holds every two signal pins on one layer at least 0.24 um apart, centre to centre, the pin pitch
that the integration notes give the SoC.

| File       | Pins                                                                                       | Expected |
|------------|--------------------------------------------------------------------------------------------|----------|
| `good.lef` | `rst_n`, `clk` and `scan_en` on M5, `scan_in[1]` on M5 exactly 0.24 um from `scan_en`, `scan_in[0]` on M7 0.024 um from `clk` | pass |
| `bad.lef`  | `rst_n`, `clk` and `scan_en` on M5 as release 1.5's LEF placed them, `scan_en` 0.092 um from `clk` | fail, naming `clk` and `scan_en` |
