POLYNOMIAL = 0xEDB88320


def _make_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ POLYNOMIAL
            else:
                value >>= 1
        table.append(value)
    return table


TABLE = _make_table()


def crc32(data, crc=0):
    """CRC-32 of IEEE 802.3, continuing from a previous result like zlib.crc32."""
    value = crc ^ 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ TABLE[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


def words_to_bytes(words, width_bytes):
    """Little-endian bytes of each word, in word order."""
    return b"".join(word.to_bytes(width_bytes, "little") for word in words)


def link_crc(data_words):
    return crc32(words_to_bytes(data_words, 6))


def uplink_crc(beats):
    return crc32(words_to_bytes(beats, 16))
