# Every INVx1 and AO32x1 moved to SLVT, a third of the standard cells
# Expect: SLVT is [0-9.]+% of the standard cells, over 32
s/ \(INVx1\|AO32x1\)_ASAP7_75t_L + / \1_ASAP7_75t_SL + /
