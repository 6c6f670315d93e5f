# -----------------------------------------------------------------------------
# facts.py                Recorded DVB-T2 figures for the conformance test
# -----------------------------------------------------------------------------

# The source is Frame structure channel coding and modulation for a second
# generation digital terrestrial television broadcasting system (DVB-T2),
# named by the subject of each clause. The clause texts were not
# available, so every table figure below is the standard's table as the DVB-T2
# transmitter of GNU Radio (gr-dtv) gives it. A figure marked computed follows
# from the generator or rule named with it.

# =============================================================================
# Sequences
# =============================================================================

# Pilot insertion, reference sequence, generator 1 + x^2 + x^11 from all ones
# (computed)
W_FIRST_40 = "1111111111100000000011000000011110000011"

# P1 symbol, scrambling sequence, generator 1 + x^14 + x^15 (computed)
P1_Q_FIRST_30 = "101001101001010111010111011111"

# P1 symbol, S1 patterns, row 000
S1_000_HEX = "124721741D482E7B"

# P1 symbol, coded bits of S1 = 000 with d(-1) = 0 (computed)
P1_C_S1_000 = "10111010"

# Pilot insertion, frame-level PN sequence, first bytes
PN_FIRST_HEX = "4DC2AF7BD8C3C9A1"
PN_FIRST_CHIPS = "01001101"

# Table words of the FMUX specification's loading rule, chip i taken from bit
# 7 - i mod 8 of byte i / 8 and stored in bit i mod 32 of its word (computed)
TABLE_WORD_96 = 0x2E84E248
TABLE_WORD_97 = 0xDE7412B8
TABLE_WORD_106 = 0xDEF543B2

# =============================================================================
# OFDM parameters
# =============================================================================

# OFDM parameters of the IFFT clause: carriers K of a P2 or data symbol, and
# the K_ext carriers that extended mode adds on each side
CARRIERS_NORMAL = {"1K": 853, "8K": 6817, "32K": 27265}
CARRIERS_EXTENDED = {"8K": 6913, "32K": 27841}
K_EXT = {"1K": 0, "8K": 48, "32K": 288}

# Scattered-pilot insertion, patterns as (Dx, Dy)
PILOT_PATTERNS = {
    "PP1": (3, 4),
    "PP2": (6, 2),
    "PP7": (24, 4),
    "PP8": (6, 16),
}

# P2 pilot insertion, SISO P2 pilots at k mod P2_STEP = 0
P2_STEP = {"1K": 3, "8K": 3, "32K": 6}

# =============================================================================
# Carrier lists
# =============================================================================

# PAPR reduction by tone reservation, carriers reserved in every P2 symbol, 1K (complete)
P2_RESERVED_1K = (116, 130, 134, 157, 182, 256, 346, 478, 479, 532)

# PAPR reduction by tone reservation, 8K, the first four and the last of 72 as gr-dtv lists them
P2_RESERVED_8K_KNOWN = (106, 109, 110, 112, 6701)
P2_RESERVED_8K_COUNT = 72

# PAPR reduction by tone reservation, 32K, all 288 in normal-carrier
# numbering (extended mode adds K_EXT to each)
P2_RESERVED_32K_COUNT = 288
P2_RESERVED_32K = (
    104, 106, 107, 109, 110, 112, 113, 115, 118, 121, 124, 127, 130, 133, 136, 139, 142, 145,
    148, 151, 154, 157, 160, 163, 166, 169, 172, 175, 178, 181, 184, 187, 190, 193, 196, 199,
    202, 205, 208, 211, 404, 452, 455, 467, 509, 539, 568, 650, 749, 1001, 1087, 1286,
    1637, 1823, 1835, 1841, 1889, 1898, 1901, 2111, 2225, 2252, 2279, 2309, 2315, 2428, 2452, 2497,
    2519, 3109, 3154, 3160, 3170, 3193, 3214, 3298, 3331, 3346, 3388, 3397, 3404, 3416, 3466, 3491,
    3500, 3572, 4181, 4411, 4594, 4970, 5042, 5069, 5081, 5086, 5095, 5104, 5320, 5465, 5491, 6193,
    6541, 6778, 6853, 6928, 6934, 7030, 7198, 7351, 7712, 7826, 7922, 8194, 8347, 8350, 8435, 8518,
    8671, 8861, 8887, 9199, 9980, 10031, 10240, 10519, 10537, 10573, 10589, 11078, 11278, 11324,
    11489, 11642, 12034, 12107, 12184, 12295, 12635, 12643, 12941, 12995, 13001, 13133, 13172,
    13246, 13514, 13522, 13939, 14362, 14720, 14926, 15338, 15524, 15565, 15662, 15775, 16358,
    16613, 16688, 16760, 17003, 17267, 17596, 17705, 18157, 18272, 18715, 18994, 19249, 19348,
    20221, 20855, 21400, 21412, 21418, 21430, 21478, 21559, 21983, 21986, 22331, 22367, 22370,
    22402, 22447, 22535, 22567, 22571, 22660, 22780, 22802, 22844, 22888, 22907, 23021, 23057,
    23086, 23213, 23240, 23263, 23333, 23369, 23453, 23594, 24143, 24176, 24319, 24325, 24565,
    24587, 24641, 24965, 25067, 25094, 25142, 25331, 25379, 25465, 25553, 25589, 25594, 25655,
    25664, 25807, 25823, 25873, 25925, 25948, 26002, 26008, 26102, 26138, 26141, 26377, 26468,
    26498, 26510, 26512, 26578, 26579, 26588, 26594, 26597, 26608, 26627, 26642, 26767, 26776,
    26800, 26876, 26882, 26900, 26917, 26927, 26951, 26957, 26960, 26974, 26986, 27010, 27013,
    27038, 27044, 27053, 27059, 27061, 27074, 27076, 27083, 27086, 27092, 27094, 27098, 27103,
    27110, 27115, 27118, 27119, 27125, 27128, 27130, 27133, 27134, 27140, 27143, 27145, 27146,
    27148, 27149,
)

# Continual-pilot insertion and its annex, 32K PP7 continual pilots, the first ten of 180,
# and the two that extended mode adds
CP_32K_PP7_FIRST = (116, 264, 360, 430, 456, 480, 518, 601, 646, 1008)
CP_32K_PP7_COUNT = 180
CP_32K_PP7_EXTENDED_ADDED = (27268, 27688)
CP_32K_PP7_EXTENDED_COUNT = 182

# Continual-pilot insertion and its annex, the five 8K PP7 positions that extended mode adds
CP_8K_PP7_EXTENDED_ADDED = (6820, 6833, 6869, 6887, 6898)

# Continual-pilot annex, the groups that make up the 32K PP7 set, in the
# standard's order. The 32K mode takes their positions as they stand.
CP_32K_PP7_GROUPS = {
    "CP1": (264, 360, 1848, 2088, 2112, 2160, 2256, 2280, 3936, 3960, 3984, 5016, 5136, 5208, 5664),
    "CP2": (116, 430, 518, 601, 646, 1022, 1296, 1368, 1369, 1495, 2833, 3024, 4416, 4608, 4776,
            5710, 5881, 6168, 7013, 8164, 10568, 10709, 11515, 12946, 15559, 23239, 24934, 25879,
            26308, 26674),
    "CP3": (456, 480, 2261, 6072, 17500),
    "CP4": (1008, 6120, 13954),
    "CP5": (6984, 7032, 7056, 7080, 7152, 7320, 7392, 7536, 7649, 7704, 7728, 7752, 8088, 8952,
            9240, 9288, 9312, 9480, 9504, 9840, 9960, 10320, 10368, 10728, 10752, 11448, 11640,
            11688, 11808, 12192, 12240, 12480, 12816, 16681, 22124),
    "CP6": (13416, 13440, 13536, 13608, 13704, 13752, 14016, 14040, 14112, 14208, 14304, 14376,
            14448, 14616, 14712, 14760, 14832, 14976, 15096, 15312, 15336, 15552, 15816, 15984,
            16224, 16464, 16560, 17088, 17136, 17256, 17352, 17400, 17448, 17544, 17928, 18048,
            18336, 18456, 18576, 18864, 19032, 19078, 19104, 19320, 19344, 19416, 19488, 19920,
            19930, 19992, 20424, 20664, 20808, 21168, 21284, 21360, 21456, 21816, 22128, 22200,
            22584, 22608, 22824, 22848, 22944, 22992, 23016, 23064, 23424, 23448, 23472, 23592,
            24192, 24312, 24360, 24504, 24552, 24624, 24648, 24672, 24768, 24792, 25080, 25176,
            25224, 25320, 25344, 25584, 25680, 25824, 26064, 26944),
}
CP_32K_PP7_GROUP_SIZES = {"CP1": 15, "CP2": 30, "CP3": 5, "CP4": 3, "CP5": 35, "CP6": 92}

# =============================================================================
# Cell counts
# =============================================================================

# Cells of one SISO P2 symbol (C_P2)
C_P2 = {"1K": 558, "8K": 4472, "32K": 22432}

# Cells of one 32K PP7 data symbol (C_DATA), without tone reservation
C_DATA_32K_PP7 = {"normal": 26836, "extended": 27404}

# 8K extended P2 symbol against the release 1.0 rules with an empty
# continual-pilot list: 64 band carriers and 72 reserved carriers (computed)
C_P2_8K_EXTENDED_BELOW_RELEASE_1_0 = 136
