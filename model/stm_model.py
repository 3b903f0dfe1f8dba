"""Matcher reference model"""

ROW_PIXELS = 1024
WINDOW = 128
MAX_OFFSET = ROW_PIXELS - WINDOW
LINE_BEATS = ROW_PIXELS // 2

TIME_MASK = (1 << 20) - 1
VALID_FLAG = 1 << 28
OVERRUN_RESULT = 0x4000_0000


def pixel_time(word):
    return word & TIME_MASK


def pixel_amplitude(word):
    return (word >> 20) & 0xFF


def pixel_flags(word):
    return (word >> 28) & 0xF


def pixel_valid(word):
    return (word & VALID_FLAG) != 0


def stored_row(words, length):
    """Return the row as the block stores it."""

    # Drop pixels beyond the 1,024th and read missing ones as 0
    row = [word & 0xFFFF_FFFF for word in words[:min(length, ROW_PIXELS)]]
    return row + [0] * (ROW_PIXELS - len(row))


def search_pixel(x, left_word, right, offset, t1, t2):
    """Return the result word of left pixel x against a stored right row."""

    amplitude = pixel_amplitude(left_word)
    flags = pixel_flags(left_word)
    no_match = (flags << 26) | (amplitude << 16)
    if not pixel_valid(left_word):
        return no_match
    left_time = pixel_time(left_word)

    # Take the smallest disparity whose pair brackets the left time
    for disparity in range(offset, offset + WINDOW):
        p = x - disparity
        if p < 0:
            break
        if p + 1 >= ROW_PIXELS:
            continue
        near_word = right[p]
        far_word = right[p + 1]
        if not (pixel_valid(near_word) and pixel_valid(far_word)):
            continue
        time_p = pixel_time(near_word)
        time_next = pixel_time(far_word)
        if not min(time_p, time_next) <= left_time <= max(time_p, time_next):
            continue

        # Interpolate the fraction
        to_p = abs(left_time - time_p)
        to_next = abs(time_next - left_time)
        span = abs(time_next - time_p)
        fraction = 0 if span == 0 else min(63, (64 * to_p) // span)

        # Grade against the nearer right pixel
        nearer = near_word if to_p <= to_next else far_word
        difference = abs(amplitude - pixel_amplitude(nearer))
        if difference <= t1:
            grade = 3
        elif difference <= t2:
            grade = 2
        else:
            grade = 1

        return ((1 << 31) | no_match | (grade << 24)
                | (fraction << 10) | disparity)
    return no_match


def search_line(left, right, offset, t1, t2,
                left_length=ROW_PIXELS, right_length=ROW_PIXELS):
    """Return the 1,024 result words of one paired line.

    left and right hold the pixel words as the cameras sent them, and each
    length is the number of pixels the row delivered before its row ended
    (below 1,024 for a short row, above for a long one).
    """

    if not 0 <= offset <= MAX_OFFSET:
        raise ValueError(f"window offset {offset} outside 0 to {MAX_OFFSET}")
    left_row = stored_row(left, left_length)
    right_row = stored_row(right, right_length)
    return [search_pixel(x, left_row[x], right_row, offset, t1, t2)
            for x in range(ROW_PIXELS)]


def overrun_line():
    return [OVERRUN_RESULT] * ROW_PIXELS


def pack_line(results):
    """Return the 512 64-bit beats of a line, the even pixel low."""

    if len(results) != ROW_PIXELS:
        raise ValueError("a line has 1,024 results")
    return [results[2 * k] | (results[2 * k + 1] << 32)
            for k in range(LINE_BEATS)]


def subpixel_disparity(result):
    """Return d - f/64 of a matched result, or None."""

    if not result >> 31:
        return None
    return (result & 0x3FF) - ((result >> 10) & 0x3F) / 64
