"""Pipeline positions and sizes of kainji_eq shared by the model and the case generator."""

# time base
TIME_BITS = 24
TIME_MASK = (1 << TIME_BITS) - 1
HALF_RANGE = 1 << (TIME_BITS - 1)

# reset and tap-store initialization, in clocks
SYNC_STAGES = 2
RESET_MIN_LOW = 4
INIT_CLOCKS = 256

# announcements, queue and recall
ANN_MIN_LEAD = 16
ANN_MIN_PREAMBLE = 16
ANN_MIN_PAYLOAD = 2
QUEUE_DEPTH = 4
RECALL_LEAD = 24

# live frame, advancing cycles after live word w (T = w + k)
TRN_TAPS_AT = 2          # trainer taps sampled for word w
TRN_ERROR_AT = 5         # trainer error of word w, with h of this cycle
TRN_ADD_AT = 7           # sign products of word w added to V at the end of this cycle
HANDOFF_AT = 3           # hand-off taken from the trainer at T = t_d - 3
PRESENT_FIRST = 11       # present window is t_d - 11 .. t_d - 8
PRESENT_LAST = 8
PRESENT_MIN = 12          # matches in all
PRESENT_EACH_MIN = 2      # matches of each symbol value

# main frame, advancing cycles after main word t (M = t + k)
DELAY_WORDS = 256        # M = T - 256
FFE_TAPS_AT = 2          # main taps sampled for word t
DET_H_AT = 6             # detector block t uses h of this cycle
ACS_AT = 7               # ACS stage s of block t works during M = t + 7 + s
TRK_ERROR_AT = 24        # tracking error of word t, with h of this cycle
TRK_ADD_AT = 26          # tracking sign products of word t added at the end of this cycle
OUT_AT = 25              # output register holds word t
MAIN_LOAD_AT = 1         # main FFE loads at the end of M = t_d + 1
CAPTURE_AT = 1           # writeback capture during M = t_l + 1

# words after reset whose decisions are not defined
UNDEFINED_WORDS = 2

LATENCY = DELAY_WORDS + OUT_AT
