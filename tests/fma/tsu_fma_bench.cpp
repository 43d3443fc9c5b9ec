#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vtsu_fma.h"
#include "verilated.h"

namespace {

struct Vector {
  uint32_t operand[5];
  unsigned mode;
  uint32_t result;
  unsigned flags;
  unsigned category;
  unsigned line;
};

struct InFlight {
  const Vector* vector;
  unsigned tag;
  unsigned advances;
  bool early_seen;
};

const char* const category_names[] = {
    "uniform", "cluster", "spread", "cancel_addend", "cancel_products", "near_cancel", "binade_cancel",
    "small_pair", "tie", "boundary_low", "boundary_high", "special", "directed", "exact"};
const unsigned category_count = sizeof(category_names) / sizeof(category_names[0]);

bool read_vectors(const char* path, std::vector<Vector>& vectors) {
  FILE* file = std::fopen(path, "r");
  if (!file) {
    std::fprintf(stderr, "cannot open %s\n", path);
    return false;
  }
  char text[512];
  unsigned line = 0;
  while (std::fgets(text, sizeof(text), file)) {
    line++;
    Vector vector;
    vector.line = line;
    int fields = std::sscanf(text, "%" SCNx32 " %" SCNx32 " %" SCNx32 " %" SCNx32 " %" SCNx32 " %x %" SCNx32 " %x %x",
                             &vector.operand[0], &vector.operand[1], &vector.operand[2], &vector.operand[3],
                             &vector.operand[4], &vector.mode, &vector.result, &vector.flags, &vector.category);
    if (fields != 9 || vector.category >= category_count) {
      std::fprintf(stderr, "%s:%u: unparsed line\n", path, line);
      std::fclose(file);
      return false;
    }
    vectors.push_back(vector);
  }
  std::fclose(file);
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s VECTORS [SEED] [ADVANCE_PERCENT] [VALID_PERCENT]\n", argv[0]);
    return 2;
  }
  const unsigned seed = argc > 2 ? std::strtoul(argv[2], nullptr, 0) : 1;
  const unsigned advance_percent = argc > 3 ? std::strtoul(argv[3], nullptr, 0) : 75;
  const unsigned valid_percent = argc > 4 ? std::strtoul(argv[4], nullptr, 0) : 85;

  std::vector<Vector> vectors;
  if (!read_vectors(argv[1], vectors) || vectors.empty()) {
    std::printf("0 passed, 1 failed\n");
    return 1;
  }

  std::mt19937 random(seed);
  auto percent = [&](unsigned limit) { return random() % 100 < limit; };

  Vtsu_fma dut;
  unsigned long passed = 0;
  unsigned long failed = 0;
  unsigned long category_failed[category_count] = {};
  unsigned long category_checked[category_count] = {};
  unsigned long exact_checked[2] = {};
  unsigned long stall_cycles = 0;
  unsigned reported = 0;

  auto report = [&](const char* what, const Vector* vector, uint64_t expected, uint64_t got) {
    failed++;
    if (vector) {
      category_failed[vector->category]++;
    }
    if (reported++ < 20) {
      if (vector) {
        std::printf("MISMATCH %s line %u: %08x %08x %08x %08x %08x mode %x: expected %" PRIx64 " got %" PRIx64 "\n",
                    what, vector->line, vector->operand[0], vector->operand[1], vector->operand[2],
                    vector->operand[3], vector->operand[4], vector->mode, expected, got);
      } else {
        std::printf("MISMATCH %s: expected %" PRIx64 " got %" PRIx64 "\n", what, expected, got);
      }
    }
  };

  auto clock = [&]() {
    dut.gclk = 0;
    dut.eval();
    dut.gclk = 1;
    dut.eval();
  };

  // reset with random inputs
  dut.rst = 1;
  dut.scan_en = 0;
  for (int cycle = 0; cycle < 4; cycle++) {
    dut.advance = random() & 1;
    dut.in_valid = random() & 1;
    clock();
  }
  dut.rst = 0;

  std::deque<InFlight> pipeline;
  size_t next = 0;
  unsigned next_tag = 0;
  unsigned long cycles = 0;
  uint64_t held_outputs = 0;
  bool previous_advance = true;
  unsigned idle_cycles = 0;

  while (next < vectors.size() || !pipeline.empty()) {
    const bool advance = percent(advance_percent);
    const bool offer = next < vectors.size() && percent(valid_percent);
    dut.gclk = 0;
    dut.advance = advance;
    dut.in_valid = offer;
    const Vector* offered = offer ? &vectors[next] : nullptr;
    if (offered) {
      dut.in_a = offered->operand[0];
      dut.in_b = offered->operand[1];
      dut.in_c = offered->operand[2];
      dut.in_d = offered->operand[3];
      dut.in_e = offered->operand[4];
      dut.in_negate_cd = offered->mode & 1;
      dut.in_round_up = (offered->mode >> 1) & 1;
      dut.in_tag = next_tag;
    } else {
      dut.in_a = random();
      dut.in_b = random();
      dut.in_c = random();
      dut.in_d = random();
      dut.in_e = random();
      dut.in_negate_cd = random() & 1;
      dut.in_round_up = random() & 1;
      dut.in_tag = random();
    }
    dut.eval();

    // registered outputs must hold through a stall
    const uint64_t outputs = (uint64_t(dut.out_result) << 32) | (uint64_t(dut.out_tag) << 16) |
                             (uint64_t(dut.early_tag) << 8) | (dut.out_exact << 6) | (dut.out_overflow << 5) |
                             (dut.early_negative << 4) | (dut.early_zero << 3) | (dut.early_valid << 1) |
                             dut.out_valid;
    if (!previous_advance && outputs != held_outputs) {
      report("hold during stall", nullptr, held_outputs, outputs);
    }
    held_outputs = outputs;
    previous_advance = advance;

    // ops whose early view or result is visible this cycle
    bool early_expected = false;
    bool out_expected = false;
    for (InFlight& op : pipeline) {
      if (op.advances == 5) {
        early_expected = true;
        if (dut.early_valid && !op.early_seen) {
          const Vector& vector = *op.vector;
          const unsigned expected = ((vector.flags >> 1) & 1) << 1 | ((vector.flags >> 2) & 1);
          const unsigned got = dut.early_negative << 1 | dut.early_zero;
          if (expected != got) {
            report("early negative/zero", &vector, expected, got);
          }
          if (dut.early_tag != op.tag) {
            report("early tag", &vector, op.tag, dut.early_tag);
          }
          op.early_seen = true;
        }
      }
      if (op.advances == 6) {
        out_expected = true;
      }
    }
    if (dut.early_valid != early_expected) {
      report("early_valid", nullptr, early_expected, dut.early_valid);
    }
    if (dut.out_valid != out_expected) {
      report("out_valid", nullptr, out_expected, dut.out_valid);
    }
    if (out_expected && dut.out_valid && advance) {
      const InFlight op = pipeline.front();
      pipeline.pop_front();
      const Vector& vector = *op.vector;
      category_checked[vector.category]++;
      bool good = true;
      if (dut.out_result != vector.result) {
        report("result", &vector, vector.result, dut.out_result);
        good = false;
      }
      if (dut.out_overflow != (vector.flags & 1)) {
        report("overflow", &vector, vector.flags & 1, dut.out_overflow);
        good = false;
      }
      const unsigned exact = (vector.flags >> 3) & 1;
      exact_checked[exact]++;
      if (dut.out_exact != exact) {
        report("exact", &vector, exact, dut.out_exact);
        good = false;
      }
      if (dut.out_tag != op.tag) {
        report("tag", &vector, op.tag, dut.out_tag);
        good = false;
      }
      if (!op.early_seen) {
        report("early view missing", &vector, 1, 0);
        good = false;
      }
      if (good) {
        passed++;
      }
    } else if (out_expected && !dut.out_valid) {
      // no valid output where one was due: drop the op so the run ends
      pipeline.pop_front();
    }

    if (advance) {
      for (InFlight& op : pipeline) {
        op.advances++;
      }
      if (offered) {
        pipeline.push_back(InFlight{offered, next_tag, 1, false});
        next++;
        next_tag = (next_tag + 1) & 0xFF;
      }
      idle_cycles = 0;
    } else {
      stall_cycles++;
      if (++idle_cycles > 1000) {
        report("stuck", nullptr, 0, 0);
        break;
      }
    }
    dut.gclk = 1;
    dut.eval();
    cycles++;
  }

  for (unsigned category = 0; category < category_count; category++) {
    std::printf("category %-16s %9lu checked %6lu failed\n", category_names[category], category_checked[category],
                category_failed[category]);
  }
  std::printf("exact results %lu, inexact %lu\n", exact_checked[1], exact_checked[0]);
  std::printf("%lu cycles, %lu stalled\n", cycles, stall_cycles);
  std::printf("%lu passed, %lu failed\n", passed, failed);
  dut.final();
  return failed ? 1 : 0;
}
