# Corner-check self-test shapes

Unlike the other folders under `tests/cases`, these two files are written by hand, not by
`model/gen_cases.py`, and the case checks leave the folder out. `tests/corner_check/run.sh`
(`make corner-check`) runs `eco/corner_check.py` on them, with the corner spacing of each layer
read from the kit's technology LEF (20 nm on M2 and M3, 40 nm on M4 to M7):

| File        | Pairs of a held and a routed net                                             | Expected |
|-------------|-------------------------------------------------------------------------------|----------|
| `clean.txt` | neighbouring tracks with overlapping ends; line ends 20 nm apart in x; a routed bar that runs on over the held line end; the bad geometry on two layers | no held net named |
| `bad.txt`   | M2 line ends 8 nm by 18 nm apart; M4 line ends 36 nm by 30 nm apart; a routed via pad 10 nm by 12 nm off a held line end | `h1`, `h2` and `h3` |
