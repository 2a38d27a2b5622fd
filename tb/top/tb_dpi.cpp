// DPI glue between tb_top and the processor model
#include <svdpi.h>

#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "tb_suite.h"
#include "verilated.h"

namespace {

tb::World* world = nullptr;
tb::Script* script = nullptr;
std::vector<uint32_t> write_words, read_words;

std::string plusarg(const char* name, const char* fallback) {
  std::string key = std::string(name) + "=";
  const char* match = Verilated::commandArgsPlusMatch(key.c_str());
  if (!match || !*match) return fallback;
  std::string text(match);
  size_t at = text.find('=');
  return at == std::string::npos ? fallback : text.substr(at + 1);
}

double number(const char* name, double fallback) {
  std::string text = plusarg(name, "");
  return text.empty() ? fallback : std::atof(text.c_str());
}

}  // namespace

extern "C" {

void tb_init(int sku, int flow_count) {
  std::string suite = plusarg("suite", "smoke");
  uint64_t seed = uint64_t(number("seed", 1));
  tb::Settings s = tb::Script::settings_for(suite, sku, flow_count, seed);
  s.flows = int(number("flows", s.flows));
  s.bytes_per_flow = uint64_t(number("bytes", double(s.bytes_per_flow)));
  s.span_min = int(number("span_min", s.span_min));
  s.span_max = int(number("span_max", s.span_max));
  s.ctype_change = number("ctype_change", s.ctype_change);
  s.limit = int(number("limit", s.limit));
  s.suites_mask = int(number("suites", s.suites_mask));
  s.reaction_ps = int64_t(number("reaction_us", double(s.reaction_ps) / tb::kUs) * tb::kUs);
  s.verbose = int(number("verbose", 0));
  s.time_limit_ps = int64_t(number("limit_us", double(s.time_limit_ps) / tb::kUs) * tb::kUs);
  s.limit_resend = number("limit_resend", 1) != 0;
  s.retx_cycles = int(number("retx_cycles", 0));
  s.t_flush = int(number("t_flush", s.t_flush));
  s.fault = plusarg("tb_fault", "");
  s.stall_cycles = int(number("stall_cycles", s.stall_cycles));
  s.traffic_ps = int64_t(number("traffic_us", double(s.traffic_ps) / tb::kUs) * tb::kUs);
  std::string ppm = plusarg("ppm", "");
  if (!ppm.empty()) std::sscanf(ppm.c_str(), "%lf,%lf,%lf", &s.ppm[0], &s.ppm[1], &s.ppm[2]);
  s.sram_random_parity = number("random_parity", s.sram_random_parity) != 0;
  std::printf("suite %s, SKU %c, %d flows of %d, seed %llu\n", suite.c_str(), sku ? 'B' : 'A',
              s.flows, flow_count, (unsigned long long)seed);
  world = new tb::World(s);
  for (tb::Flow& f : world->flows) f.limit = s.limit;
  script = new tb::Script(*world);
  script->build();
}

int tb_link_drive(int link, long long now, unsigned char* data, svBit* dv, svBit* er) {
  uint8_t d;
  bool v, e;
  int period = world->links[size_t(link)].drive(now, d, v, e);
  *data = d;
  *dv = v;
  *er = e;
  return period;
}

void tb_link_sample(int link, long long now, unsigned char data, svBit dv, svBit er) {
  world->links[size_t(link)].sample(now, data, dv != 0, er != 0);
}

int tb_qspi_next(long long now, int* address, int* count) {
  world->run_pending(now);
  uint32_t a = 0;
  int n = 0;
  int kind = world->qspi_next(a, write_words, n);
  *address = int(a);
  *count = kind == 1 ? int(write_words.size()) : n;
  read_words.clear();
  return kind;
}

int tb_qspi_word(int index) { return int(write_words[size_t(index)]); }

void tb_qspi_read_word(int value) { read_words.push_back(uint32_t(value)); }

void tb_qspi_done(long long now) {
  world->run_pending(now);
  world->qspi_finished(read_words);
}

// bit 4 asks tb_top for a stall of the flow-state pipeline
int tb_poll(long long now) {
  int result = script->poll(now);
  int stall = world->stall_request ? 16 : 0;
  world->stall_request = false;
  return result | (script->measuring() ? 4 : 0) | (world->links[0].in_window(now) ? 8 : 0) | stall;
}

int tb_stall_cycles() { return world->settings.stall_cycles; }

int tb_sram_random_parity() { return world->settings.sram_random_parity ? 1 : 0; }

void tb_stall(int on, long long now) {
  world->run_pending(now);
  world->stall_changed(on != 0);
}

void tb_stall_engine(int slot, int held, int deepest) { world->stall_engine(slot, held, deepest); }

void tb_walk_take(int flow, int link, int walk_link, int walk_flow, int between_steps,
                  long long now) {
  world->run_pending(now);
  world->walk_take(flow, link, walk_link, walk_flow, between_steps != 0);
}

void tb_walk_judge(int flow, int link, int walk_link, int stale, int running, int applied,
                   long long now) {
  world->run_pending(now);
  world->walk_judge(flow, link, walk_link, stale != 0, running != 0, applied != 0);
}

void tb_walk_edge(int link, int start, long long now) {
  world->run_pending(now);
  world->walk_edge(link, start != 0);
}

void tb_slots_reset(long long now) {
  world->run_pending(now);
  world->slots_reset();
}

// A frame that a reset cuts is not an error.
void tb_io_reset_rises(long long now) {
  world->run_pending(now);
  world->grace_until = now + 30 * tb::kUs;
}

void tb_io_reset_placed(int count, long long now) {
  world->run_pending(now);
  world->io_resets_placed = count;
}

void tb_fail(const char* what, long long now) {
  world->run_pending(now);
  world->error("%s", what);
}

void tb_reset_ended(int domain, long long now) {
  world->run_pending(now);
  script->reset_ended(domain);
}

void tb_irq(int level, long long now) {
  world->run_pending(now);
  script->irq(level);
}

void tb_ring_write(int link, int address, int enables, long long now) {
  world->links[size_t(link)].ring_write(address, enables, now);
}

void tb_job(int slot, int flow, int link, int prep, int epoch, int link_epoch, int length,
            long long now) {
  world->run_pending(now);
  world->job(slot, flow, link, prep != 0, epoch, link_epoch, length);
}

void tb_results(int count, long long now) {
  world->run_pending(now);
  world->results(count);
}

void tb_result(int slot, int flow, int prep, int epoch, long long now) {
  world->run_pending(now);
  world->result(slot, flow, prep != 0, epoch);
}

void tb_epoch(int link, int epoch, long long now) {
  world->run_pending(now);
  world->epoch_moved(link, epoch);
}

void tb_link_down(int link, int level, long long now) {
  world->run_pending(now);
  world->link_down_changed(link, level);
}

int tb_flow_class(int flow) { return world->flow_class(flow); }

int tb_chunk_bound(int flow) { return world->chunk_bound(flow); }

int tb_flow_link(int flow) { return world->flows[size_t(flow)].link; }

void tb_idle(int kind, int index, int flow, int cycles, long long now) {
  world->run_pending(now);
  if (kind == 0)
    world->error("%s engines took no job for %d cycles while able to and flow %d had a full "
                 "record", index ? "ChaCha20-Poly1305" : "AES-GCM", cycles, flow);
  else
    world->error("link %d: due flow %d waited %d cycles while an engine of its class could "
                 "take it", index, flow, cycles);
}

void tb_idle_worst(int index, int cycles) {
  static const char* names[5] = {"AES-GCM full", "ChaCha20-Poly1305 full", "link 0 due",
                                 "link 1 due", "link 2 due"};
  std::printf("work conservation: %s, longest idle stretch %d cycles\n", names[index], cycles);
}

void tb_engine_busy(int slot, long long busy, long long cycles) {
  std::printf("engine %d: busy %.1f %% of %lld cycles\n", slot,
              cycles ? 100.0 * double(busy) / double(cycles) : 0.0, cycles);
}

// slot 5 stands for the five queues together
void tb_result_queue(int slot, int deepest, int depth, int full_meets) {
  if (slot == 5) {
    world->queue_total_deepest = deepest;
    return;
  }
  world->queue_deepest[slot] = deepest;
  world->queue_depth = depth;
  world->queue_full_meets = 0;
  static int meets[5];
  meets[slot] = full_meets;
  for (int e = 0; e < 5; e++) world->queue_full_meets += meets[e];
}

void tb_ring_low(int link, int bytes) {
  std::printf("link %d: lowest free egress ring space %d bytes\n", link, bytes);
}

}
