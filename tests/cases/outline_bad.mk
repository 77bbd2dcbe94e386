# the die setting left empty, so that the damaged outline is judged from the DEF alone
export DIE_AREA =
