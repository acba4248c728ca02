LANE_LINES = 9
INVERT_LINE = 1 << 8


def bus_invert(previous_lines, byte):
    """Code byte against the lane's nine lines as last driven.

    Returns (data_lines, invert_line): the eight data lines and the invert
    line that the lane drives next.
    """
    toggles = bin((previous_lines ^ byte) & 0x1FF).count("1")
    if toggles >= 5:
        return (~byte) & 0xFF, 1
    return byte & 0xFF, 0


def decode(data_lines, invert_line):
    """Recover the byte as the MAC does: the data lines XOR the invert line."""
    return (data_lines ^ (0xFF if invert_line else 0)) & 0xFF


def lane_state(data_lines, invert_line):
    """The nine-line lane state with the invert line in bit 8."""
    return (INVERT_LINE if invert_line else 0) | (data_lines & 0xFF)
