#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "Vppe_power_tb.h"
#include "Vppe_power_tb__Dpi.h"
#include "verilated.h"
#include "verilated_syms.h"

// ACTIVITY
// Every net of the netlist is public, and its storage is compared after each time step, because
// Verilator's own trace took seventy times as long as the simulation. The nets lie in one block of
// memory, compared a word at a time. A bit is counted by its place in the block (byte * 8 + bit on a
// little-endian host), and its high time gains the time of each fall and loses that of each rise.
struct Net {
  std::string name;
  size_t offset;
  int bits;
};

static VerilatedContext* context;
static Vppe_power_tb* top;
static std::vector<Net> nets;
static const uint8_t* block = nullptr;
static size_t block_bytes = 0;
static std::vector<uint8_t> previous;
static std::vector<uint32_t> toggles;
static std::vector<int64_t> high;
static bool recording = false;
static uint64_t window_start = 0;

static void find_nets() {
  const VerilatedScope* scope = context->scopeFind("TOP.ppe_power_tb.bench.dut");
  if (!scope || !scope->varsp()) {
    std::fprintf(stderr, "activity: no public nets in TOP.ppe_power_tb.bench.dut\n");
    std::exit(1);
  }
  const uint8_t* low = nullptr;
  const uint8_t* end = nullptr;
  for (const auto& item : *scope->varsp()) {
    const uint8_t* data = static_cast<const uint8_t*>(item.second.datap());
    const uint8_t* last = data + (item.second.entBits() + 7) / 8;
    if (!low || data < low) low = data;
    if (!end || last > end) end = last;
  }
  block = low;
  block_bytes = end - low;
  for (const auto& item : *scope->varsp()) {
    nets.push_back({item.first, size_t(static_cast<const uint8_t*>(item.second.datap()) - low),
                    item.second.entBits()});
  }
  std::printf("activity: %zu nets in %zu bytes\n", nets.size(), block_bytes);
}

static inline void count(size_t first_bit, uint64_t changed, uint64_t now_value, int64_t now) {
  while (changed) {
    int bit = __builtin_ctzll(changed);
    changed &= changed - 1;
    size_t place = first_bit + bit;
    toggles[place]++;
    high[place] += ((now_value >> bit) & 1) ? -now : now;
  }
}

__attribute__((optimize("O3"))) static void sample(int64_t now) {
  size_t words = block_bytes / 8;
  uint8_t* last = previous.data();
  for (size_t word = 0; word < words; word++) {
    uint64_t value;
    uint64_t before;
    std::memcpy(&value, block + word * 8, 8);
    std::memcpy(&before, last + word * 8, 8);
    if (value == before) continue;
    std::memcpy(last + word * 8, &value, 8);
    count(word * 64, value ^ before, value, now);
  }
  for (size_t byte = words * 8; byte < block_bytes; byte++) {
    if (block[byte] == last[byte]) continue;
    count(byte * 8, block[byte] ^ last[byte], block[byte], now);
    last[byte] = block[byte];
  }
}

void activity_start() {
  if (recording) return;
  if (nets.empty()) find_nets();
  window_start = context->time();
  previous.assign(block, block + block_bytes);
  toggles.assign(block_bytes * 8, 0);
  high.assign(block_bytes * 8, 0);
  for (size_t place = 0; place < block_bytes * 8; place++) {
    if ((block[place / 8] >> (place % 8)) & 1) high[place] = -int64_t(window_start);
  }
  recording = true;
}

void activity_stop() {
  if (!recording) return;
  int64_t now = context->time();
  sample(now);
  recording = false;
  const char* argument = context->commandArgsPlusMatch("activity=");
  std::string path = argument[0] ? argument + 10 : "activity.txt";
  FILE* output = std::fopen(path.c_str(), "w");
  std::fprintf(output, "window %llu %lld\n", (unsigned long long)window_start, (long long)now);
  for (const Net& net : nets) {
    for (int bit = 0; bit < net.bits; bit++) {
      size_t place = net.offset * 8 + bit;
      int64_t time_high = high[place] + (((block[place / 8] >> (place % 8)) & 1) ? now : 0);
      std::fprintf(output, "%s %d %u %lld\n", net.name.c_str(), net.bits > 1 ? bit : -1, toggles[place],
                   (long long)time_high);
    }
  }
  std::fclose(output);
  std::printf("POWER window %llu %lld ps\n", (unsigned long long)window_start, (long long)now);
}

int main(int argc, char** argv) {
  context = new VerilatedContext;
  context->commandArgs(argc, argv);
  top = new Vppe_power_tb{context};

  while (!context->gotFinish()) {
    top->eval();
    if (recording) sample(context->time());
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  top->final();
  activity_stop();
  delete top;
  return 0;
}
