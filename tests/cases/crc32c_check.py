#!/usr/bin/env python3
# ============================================================================
# crc32c_check.py
# CRC-32C check values for the testbench constants
# ============================================================================

import sys

POLY_REFLECTED = 0x82F63B78


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ POLY_REFLECTED
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def key_bytes(key):
    return key.to_bytes(16, "little")


def main():
    counting = bytes(range(16))
    print(f"key 0x{int.from_bytes(counting, 'little'):032x} crc32c 0x{crc32c(counting):08x}")
    print(f"text \"123456789\" crc32c 0x{crc32c(b'123456789'):08x}")

    # Further keys as 128-bit hex numbers, bits 7:0 hashed first
    for argument in sys.argv[1:]:
        key = int(argument, 16)
        print(f"key 0x{key:032x} crc32c 0x{crc32c(key_bytes(key)):08x}")


if __name__ == "__main__":
    main()
