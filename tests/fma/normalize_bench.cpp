#include <cstdint>
#include <cstdio>
#include <cstring>
#include <string>

#include "Vnormalize_harness.h"
#include "verilated.h"

namespace {

// hexadecimal text into 32-bit words, least significant first
bool parse_wide(const char* text, uint32_t* words, int count) {
  std::memset(words, 0, sizeof(uint32_t) * count);
  int length = std::strlen(text);
  for (int digit = 0; digit < length; digit++) {
    char c = text[length - 1 - digit];
    int value;
    if (c >= '0' && c <= '9') {
      value = c - '0';
    } else if (c >= 'a' && c <= 'f') {
      value = c - 'a' + 10;
    } else {
      return false;
    }
    if (digit / 8 >= count) {
      if (value) return false;
      continue;
    }
    words[digit / 8] |= uint32_t(value) << (4 * (digit % 8));
  }
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s VECTORS\n", argv[0]);
    return 2;
  }
  FILE* file = std::fopen(argv[1], "r");
  if (!file) {
    std::printf("0 passed, 1 failed\n");
    return 1;
  }
  Vnormalize_harness dut;
  unsigned long passed = 0;
  unsigned long failed = 0;
  unsigned long line = 0;
  char field[10][64];
  char text[1024];
  while (std::fgets(text, sizeof(text), file)) {
    line++;
    if (std::sscanf(text, "%63s %63s %63s %63s %63s %63s %63s %63s %63s %63s", field[0], field[1], field[2],
                    field[3], field[4], field[5], field[6], field[7], field[8], field[9]) != 10) {
      std::printf("line %lu: unparsed\n", line);
      failed++;
      continue;
    }
    uint32_t sum_row[6], carry_row[6], magnitude[6];
    uint32_t upper = std::strtoul(field[2], nullptr, 16);
    uint32_t lower = std::strtoul(field[3], nullptr, 16);
    uint32_t flags = std::strtoul(field[5], nullptr, 16);
    uint32_t significand = std::strtoul(field[6], nullptr, 16);
    uint32_t round_bit = std::strtoul(field[7], nullptr, 16);
    uint32_t sticky = std::strtoul(field[8], nullptr, 16);
    uint32_t exponent = std::strtoul(field[9], nullptr, 16);
    if (!parse_wide(field[0], sum_row, 6) || !parse_wide(field[1], carry_row, 6) ||
        !parse_wide(field[4], magnitude, 6)) {
      std::printf("line %lu: unparsed\n", line);
      failed++;
      continue;
    }
    for (int i = 0; i < 6; i++) {
      dut.sum_row[i] = sum_row[i];
      dut.carry_row[i] = carry_row[i];
    }
    dut.exponent_upper = upper;
    dut.exponent_lower = lower;
    dut.eval();

    bool good = true;
    for (int i = 0; i < 6; i++) {
      uint32_t mask = i == 5 ? 0xFFFu : 0xFFFFFFFFu;
      if ((dut.magnitude[i] & mask) != magnitude[i]) good = false;
    }
    if (dut.negative != (flags & 1) || dut.zero != ((flags >> 1) & 1)) good = false;
    if (!(flags & 4)) {
      if (dut.significand != significand || dut.round_bit != round_bit || dut.sticky != sticky ||
          (dut.exponent & 0xFFF) != exponent) {
        good = false;
      }
    }
    if (good) {
      passed++;
    } else {
      if (failed < 20) {
        std::printf("MISMATCH line %lu: significand %06x/%06x round %u/%u sticky %u/%u exponent %03x/%03x\n", line,
                    dut.significand, significand, dut.round_bit, round_bit, dut.sticky, sticky,
                    dut.exponent & 0xFFF, exponent);
      }
      failed++;
    }
  }
  std::fclose(file);
  dut.final();
  std::printf("%lu passed, %lu failed\n", passed, failed);
  return failed ? 1 : 0;
}
