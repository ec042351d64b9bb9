# Tile code words and injected damage

DATA_WORDS = 8
SIDE_WORD = 8
META_WORDS = (9, 10)
REORDER_WORDS = 9


def word_width(word):
    if 0 <= word < DATA_WORDS:
        return 72
    if word == SIDE_WORD:
        return 39
    if word in META_WORDS:
        return 12
    return None


def tile_outcome(data, side, damages):
    """Return data, side, err, corrected count and a kind: None, 'uncorrected' or 'fatal'."""
    err = 0
    corrected = 0
    bad_copies = 0
    for word, bit, double in damages:
        width = word_width(word)
        if not double:
            corrected += 1
            continue
        bits = (bit, (bit + 1) % width)

        # Deliver a double error as stored
        if word < DATA_WORDS:
            for b in bits:
                if b < 64:
                    data ^= 1 << (64 * word + b)
            err = 1
        elif word == SIDE_WORD:
            for b in bits:
                if b < 32:
                    side ^= 1 << b
            err = 1
        else:
            bad_copies += 1
            err = 1

    if bad_copies == len(META_WORDS):
        return data, side, 1, corrected, "fatal"
    return data, side, err, corrected, "uncorrected" if err else None


def inject_fields(value):
    """Split an INJECT value into arm, double, place, number, word and bit."""
    return {
        "arm": value & 1,
        "double": (value >> 1) & 1,
        "reorder": (value >> 2) & 1,
        "number": (value >> 3) & 3,
        "word": (value >> 8) & 0xF,
        "bit": (value >> 16) & 0x7F,
    }


def inject_valid(fields):
    """Return True when an arming write names a word and bit that exist."""
    if fields["reorder"]:
        return fields["word"] < REORDER_WORDS
    width = word_width(fields["word"])
    return width is not None and fields["bit"] < width
