# ----------------------------------------------------------------------------
# positions.py  Tape positions and their modulo compares
# ----------------------------------------------------------------------------

POSITION_BITS = 24
POSITION_MODULUS = 1 << POSITION_BITS
POSITION_MASK = POSITION_MODULUS - 1
HALF_RANGE = 1 << (POSITION_BITS - 1)


def wrap(position):
    return position & POSITION_MASK


def distance(first, second):
    return (second - first) & POSITION_MASK


def is_before(first, second):
    return 1 <= distance(first, second) <= HALF_RANGE - 1


def is_after(first, second):
    return is_before(second, first)


def earlier(first, second):
    return second if is_before(second, first) else first


def later(first, second):
    return second if is_after(second, first) else first

