// Engine slot and egress crossbar testbench against the reference model
#include "Vslot_tb_top.h"
#include "verilated.h"

#include "tlsr_ref.h"

#include <array>
#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <tuple>
#include <type_traits>
#include <vector>

#ifndef TB_SKU
#define TB_SKU 1
#endif

using Bytes = std::vector<uint8_t>;
using tlsr::Suite;

constexpr int kEngines = 5;
constexpr int kLinks = 3;
constexpr int kRing = 16384;
constexpr int kFlows = 960;
constexpr int kOverhead = 26;

// field widths of tlsr_pkg
constexpr int kLenW = 13, kFlowW = 10, kEpochW = 4, kRingW = 14, kAddrW = 21;

const int kEdgeLengths[] = {1, 7, 8, 9, 15, 16, 17, 4095, 4096};

static bool chacha_slot(int slot) { return TB_SKU == 1 && slot >= 3; }

// bit access to Verilator port values of any width
template <typename T>
static std::enable_if_t<std::is_integral_v<T>> put(T& v, int lsb, int width, uint64_t x) {
  for (int b = 0; b < width; b++) {
    T bit = static_cast<T>(T(1) << (lsb + b));
    v = ((x >> b) & 1) ? (v | bit) : (v & ~bit);
  }
}

template <std::size_t N>
static void put(VlWide<N>& v, int lsb, int width, uint64_t x) {
  for (int b = 0; b < width; b++) {
    int p = lsb + b;
    uint32_t bit = 1u << (p % 32);
    v[p / 32] = ((x >> b) & 1) ? (v[p / 32] | bit) : (v[p / 32] & ~bit);
  }
}

template <typename T>
static std::enable_if_t<std::is_integral_v<T>, uint64_t> get(const T& v, int lsb, int width) {
  uint64_t x = 0;
  for (int b = 0; b < width; b++) x |= static_cast<uint64_t>((v >> (lsb + b)) & 1) << b;
  return x;
}

template <std::size_t N>
static uint64_t get(const VlWide<N>& v, int lsb, int width) {
  uint64_t x = 0;
  for (int b = 0; b < width; b++) {
    int p = lsb + b;
    x |= static_cast<uint64_t>((v[p / 32] >> (p % 32)) & 1) << b;
  }
  return x;
}

// Byte 0 of a big-endian field sits in its top eight bits.
template <typename T>
static void put_bytes(T& v, int lsb, int width, const uint8_t* bytes) {
  for (int i = 0; i < width / 8; i++) put(v, lsb + width - 8 - 8 * i, 8, bytes[i]);
}

template <typename T>
static void get_bytes(const T& v, int lsb, int width, uint8_t* bytes) {
  for (int i = 0; i < width / 8; i++) bytes[i] = get(v, lsb + width - 8 - 8 * i, 8);
}

struct Rng {
  uint64_t state;
  explicit Rng(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint64_t next() {
    state += 0x9E3779B97F4A7C15ull;
    uint64_t z = state;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  int range(int low, int high) { return low + static_cast<int>(next() % (high - low + 1)); }
  bool chance(double p) { return (next() >> 11) * (1.0 / 9007199254740992.0) < p; }
};

struct Job {
  uint64_t id = 0;
  int slot = 0;
  bool prep = false;
  tlsr::Key key{};
  std::array<uint8_t, 16> hkey{};
  uint64_t seq = 0;
  uint8_t ctype = 0;
  int length = 0, flow = 0, link = 0, epoch = 0, src = 0, dst = 0;
  Bytes chunk;
  std::vector<bool> written;
  int bytes_written = 0;
  bool resulted = false;
  bool mismatched = false;
};
using JobPtr = std::shared_ptr<Job>;

// SRAM double-word read of one slot, answered at cycle due
struct Read {
  uint64_t due;
  uint32_t addr;
};

// double words that a record job's fetch may read, in order
struct Fetch {
  JobPtr job;
  int first_dw, count, next;
};

struct Config {
  int jobs = 400;
  double job_gap = 0.1;        // chance a free slot gets no job this cycle
  double rd_stall = 0.1;       // chance rd_ready is low
  double ring_stall = 0.2;     // chance ring_ready is low
  int latency_min = 1, latency_max = 12;
  double prep = 0.05;
  double edge_length = 0.4, short_length = 0.4, mid_length = 0.15;
  double wrap = 0.15;
  int only_link = -1;
  int max_length = 4096;
  int reset_every = 0;         // mean cycles between resets, 0 for none
  bool reset_at_take = false;  // a reset starts only where a slot would take a job
  bool edges = false;          // every edge length at every src and dst alignment
};

class Bench {
 public:
  Bench(const std::string& scenario, uint64_t seed, const std::string& fault)
      : scenario_(scenario), fault_(fault), rng_(seed) {
    configure();
    top_ = std::make_unique<Vslot_tb_top>();
    for (auto& ring : ring_) ring.assign(kRing, 0);
    for (auto& owner : owner_) owner.assign(kRing, nullptr);
    for (auto& released : released_) released.assign(kRing, 0);
    if (cfg_.edges) {
      for (int cls = 0; cls < (TB_SKU == 1 ? 2 : 1); cls++)
        for (int length : kEdgeLengths)
          for (int s = 0; s < 8; s++)
            for (int d = 0; d < 8; d++) edge_todo_[cls].push_back({length, s, d});
    }
  }

  int run();
  bool trace_ = false;   // prints every job taken and every reset

 private:
  struct EdgeCase {
    int length, src_align, dst_align;
  };

  void configure();
  Bytes& flow_ring(int flow);
  JobPtr make_job(int slot);
  bool reserve(Job& job, int dst_align);
  void release(Job& job);
  void drive_job(int slot, const Job* job);
  void drive_inputs();
  void observe();
  void abandon_all();
  void error(const char* fmt, ...) __attribute__((format(printf, 2, 3)));

  std::string scenario_, fault_;
  Rng rng_;
  Config cfg_;
  std::unique_ptr<Vslot_tb_top> top_;
  uint64_t cycle_ = 0, next_id_ = 1;
  int errors_ = 0, dispatched_ = 0, completed_ = 0, abandoned_ = 0, resets_ = 0;
  int first_taken_ = 0, first_preps_ = 0;

  std::map<std::string, int> error_kinds_;
  std::map<int, Bytes> flows_;
  std::array<Bytes, kLinks> ring_;
  std::array<std::vector<Job*>, kLinks> owner_;
  std::array<std::vector<uint64_t>, kLinks> released_;   // last job whose chunk held the byte
  std::array<int, kLinks> alloc_{};

  std::array<JobPtr, kEngines> presented_;
  std::array<bool, kEngines> taken_last_{};
  std::map<Job*, JobPtr> live_;                          // chunks that may still be written
  std::array<std::deque<JobPtr>, kEngines> outstanding_;
  std::array<std::deque<Fetch>, kEngines> fetches_;
  std::array<std::deque<Read>, kEngines> reads_;
  std::array<uint64_t, kEngines> last_due_{};
  std::array<std::deque<EdgeCase>, 2> edge_todo_;
  std::array<std::deque<EdgeCase>, kEngines> edge_retry_;

  // reset sequence: domain_ is the domain reset, rst_ its copy a cycle later
  bool domain_ = true, rst_ = true, rst_last_ = true;
  int rst_left_ = 4;
  uint64_t next_reset_ = 1000;
  bool first_after_reset_ = false;
  std::array<int, kEngines> after_reset_wait_{-1, -1, -1, -1, -1};
  int worst_after_reset_ = 0;

  // handshakes held from the last cycle, for the stability checks
  std::array<bool, kEngines> rd_held_{};
  std::array<uint32_t, kEngines> rd_held_addr_{};
  std::array<bool, kLinks> ring_held_{};
  std::array<std::array<uint64_t, 4>, kLinks> ring_held_value_{};

  // coverage
  std::set<std::tuple<int, int, int, int>> edge_seen_;
  int wraps_ = 0, contended_ = 0, preps_ = 0, preps_made_ = 0, ring_writes_ = 0, max_outstanding_ = 0;
  uint64_t bytes_sealed_ = 0;

  // fault injection
  int fault_writes_ = 0, fault_results_ = 0, fault_reads_ = 0;
  bool fault_done_ = false;
};

// Every kind of error is counted, and the first five of each are printed.
void Bench::error(const char* fmt, ...) {
  errors_++;
  if (++error_kinds_[fmt] > 5) return;
  va_list args;
  va_start(args, fmt);
  std::printf("ERROR cycle %" PRIu64 ": ", cycle_);
  std::vprintf(fmt, args);
  std::printf("\n");
  va_end(args);
}

void Bench::configure() {
  Config& c = cfg_;
  if (scenario_ == "mixed") {
    c.jobs = 600;
  } else if (scenario_ == "edges") {
    c.edges = true;
    c.prep = 0;
    c.job_gap = 0.02;
    c.rd_stall = 0.05;
    c.ring_stall = 0.05;
  } else if (scenario_ == "wrap") {
    c.jobs = 400;
    c.wrap = 0.9;
  } else if (scenario_ == "onelink") {
    c.jobs = 500;
    c.only_link = 1;
    c.ring_stall = 0.5;
    c.job_gap = 0.0;
  } else if (scenario_ == "stalls") {
    c.jobs = 300;
    c.job_gap = 0.6;
    c.rd_stall = 0.7;
    c.ring_stall = 0.7;
    c.latency_max = 80;
  } else if (scenario_ == "reset") {
    c.jobs = 600;
    c.reset_every = 1000;
    c.job_gap = 0.0;
  } else if (scenario_ == "reset_steady") {
    // Short records and few jobs leave the slots idle and ready when most
    // resets come. The ring is always ready, so that the reset checks
    // stand apart from the result timing under ring stalls.
    c.jobs = 3000;
    c.reset_every = 1000;
    c.job_gap = 0.9;
    c.ring_stall = 0.0;
    c.max_length = 256;
  } else if (scenario_ == "reset_take") {
    // Every reset rises in a cycle where some slot is ready and offered a
    // job, and half the jobs on AES slots are preps.
    c.jobs = 1500;
    c.reset_every = 300;
    c.reset_at_take = true;
    c.job_gap = 0.9;
    c.ring_stall = 0.0;
    c.max_length = 256;
    c.prep = 0.5;
  } else if (scenario_ == "ready") {
    // ring and read ports always ready, as link_egress and a quiet SRAM give
    c.jobs = 500;
    c.job_gap = 0.0;
    c.rd_stall = 0.0;
    c.ring_stall = 0.0;
    c.latency_max = 4;
  } else {
    std::printf("unknown scenario %s\n", scenario_.c_str());
    std::exit(2);
  }
}

Bytes& Bench::flow_ring(int flow) {
  auto it = flows_.find(flow);
  if (it != flows_.end()) return it->second;
  Bytes ring(kRing);
  for (auto& b : ring) b = static_cast<uint8_t>(rng_.next());
  return flows_.emplace(flow, std::move(ring)).first->second;
}

// Chunks of outstanding jobs never overlap in a link's ring, as the
// scheduler's reservations guarantee.
bool Bench::reserve(Job& job, int dst_align) {
  int size = job.length + kOverhead;
  int start = alloc_[job.link];
  int gap = dst_align < 0 ? (rng_.chance(0.5) ? 0 : rng_.range(0, 7)) : ((dst_align - start) & 7);
  start = (start + gap) % kRing;
  for (int i = 0; i < size; i++)
    if (owner_[job.link][(start + i) % kRing]) return false;
  job.dst = start;
  for (int i = 0; i < size; i++) owner_[job.link][(start + i) % kRing] = &job;
  alloc_[job.link] = (start + size) % kRing;
  return true;
}

void Bench::release(Job& job) {
  if (job.prep) return;
  int size = job.length + kOverhead;
  for (int i = 0; i < size; i++) {
    Job*& owner = owner_[job.link][(job.dst + i) % kRing];
    if (owner == &job) {
      owner = nullptr;
      released_[job.link][(job.dst + i) % kRing] = job.id;
    }
  }
}

JobPtr Bench::make_job(int slot) {
  bool chacha = chacha_slot(slot);
  auto job = std::make_shared<Job>();
  Job& j = *job;
  j.id = next_id_++;
  j.slot = slot;
  // Prep jobs never wait for ring room, so their share is held to the
  // configured one while record jobs wait.
  j.prep = !chacha && preps_made_ < cfg_.prep * (dispatched_ + 1) && rng_.chance(cfg_.prep);
  preps_made_ += j.prep;
  j.key.suite = chacha ? Suite::Chacha20Poly1305
                       : (rng_.chance(0.5) ? Suite::Aes128Gcm : Suite::Aes256Gcm);
  for (auto& b : j.key.key) b = static_cast<uint8_t>(rng_.next());
  if (j.key.suite == Suite::Aes128Gcm) std::fill(j.key.key.begin() + 16, j.key.key.end(), 0);
  for (auto& b : j.key.iv) b = static_cast<uint8_t>(rng_.next());
  if (!chacha) j.hkey = tlsr::ghash_key(j.key);
  j.seq = rng_.chance(0.3) ? rng_.next() : static_cast<uint64_t>(rng_.range(0, 70000));
  j.ctype = rng_.chance(0.7) ? 0x17 : static_cast<uint8_t>(rng_.next());
  j.flow = rng_.range(0, kFlows - 1);
  j.link = cfg_.only_link >= 0 ? cfg_.only_link : rng_.range(0, kLinks - 1);
  j.epoch = rng_.range(0, 15);

  // Prep jobs carry junk in the record fields, which the slot must ignore.
  if (j.prep) {
    j.length = rng_.range(1, 4096);
    j.src = rng_.range(0, kRing - 1);
    j.dst = rng_.range(0, kRing - 1);
    return job;
  }

  int dst_align = -1;
  if (cfg_.edges) {
    auto& todo = edge_retry_[slot].empty() ? edge_todo_[chacha] : edge_retry_[slot];
    if (todo.empty()) return nullptr;
    EdgeCase e = todo.front();
    todo.pop_front();
    j.length = e.length;
    j.src = (rng_.range(0, kRing / 8 - 1) * 8 + e.src_align) % kRing;
    dst_align = e.dst_align;
    if (!reserve(j, dst_align)) {
      edge_retry_[slot].push_front(e);
      return nullptr;
    }
  } else {
    double pick = (rng_.next() >> 11) * (1.0 / 9007199254740992.0);
    if (pick < cfg_.edge_length)
      j.length = kEdgeLengths[rng_.range(0, 8)];
    else if (pick < cfg_.edge_length + cfg_.short_length)
      j.length = rng_.range(1, 64);
    else if (pick < cfg_.edge_length + cfg_.short_length + cfg_.mid_length)
      j.length = rng_.range(65, 1024);
    else
      j.length = rng_.range(1025, 4096);
    if (j.length > cfg_.max_length) j.length = rng_.range(1, cfg_.max_length);
    if (rng_.chance(cfg_.wrap))
      j.src = kRing - rng_.range(1, std::min(j.length, 64));
    else
      j.src = rng_.range(0, kRing - 1);
    if (!reserve(j, -1)) return nullptr;
  }

  Bytes& ring = flow_ring(j.flow);
  Bytes content(j.length);
  for (int i = 0; i < j.length; i++) content[i] = ring[(j.src + i) % kRing];
  j.chunk = tlsr::seal_chunk(j.key, static_cast<uint16_t>(j.flow), j.seq, j.ctype,
                             content.data(), content.size());
  j.written.assign(j.chunk.size(), false);
  if (j.chunk.size() != static_cast<size_t>(j.length + kOverhead))
    error("reference chunk of %zu bytes for length %d", j.chunk.size(), j.length);
  return job;
}

void Bench::drive_job(int e, const Job* j) {
  Vslot_tb_top& t = *top_;
  put(t.job_valid, e, 1, j != nullptr);
  if (!j) return;
  uint8_t seq[8], zero_key[32] = {};
  for (int i = 0; i < 8; i++) seq[i] = static_cast<uint8_t>(j->seq >> (56 - 8 * i));
  put(t.job_prep, e, 1, j->prep);
  put(t.job_suite, 2 * e, 2, static_cast<uint64_t>(j->key.suite));
  put_bytes(t.job_key, 256 * e, 256, j->key.key.data());
  put_bytes(t.job_iv, 96 * e, 96, j->key.iv.data());
  put_bytes(t.job_hkey, 128 * e, 128, chacha_slot(e) ? zero_key : j->hkey.data());
  put_bytes(t.job_seq, 64 * e, 64, seq);
  put(t.job_ctype, 8 * e, 8, j->ctype);
  put(t.job_length, kLenW * e, kLenW, j->length);
  put(t.job_flow, kFlowW * e, kFlowW, j->flow);
  put(t.job_link, 2 * e, 2, j->link);
  put(t.job_epoch, kEpochW * e, kEpochW, j->epoch);
  put(t.job_src, kRingW * e, kRingW, j->src);
  put(t.job_dst, kRingW * e, kRingW, j->dst);
}

// Inputs for the coming cycle, from the state after the last edge
void Bench::drive_inputs() {
  Vslot_tb_top& t = *top_;

  // reset sequence. The bench raises the domain reset, and the slot and its
  // port registers get rst a cycle later, as from the shell's reset copies.
  auto at_take = [&] {
    if (!cfg_.reset_at_take) return true;
    for (int e = 0; e < kEngines; e++)
      if (presented_[e] && !taken_last_[e] && get(t.job_ready, e, 1)) return true;
    return false;
  };
  rst_ = domain_;
  if (rst_left_ > 0) {
    domain_ = true;
  } else if (cfg_.reset_every && cycle_ >= next_reset_ && dispatched_ < cfg_.jobs && at_take()) {
    domain_ = true;
    int pick = rng_.range(0, 3);
    rst_left_ = pick == 0 ? 1 : pick == 1 ? 2 : rng_.range(3, 40);
    if (trace_) std::printf("cycle %" PRIu64 ": reset for %d cycles\n", cycle_, rst_left_);
    next_reset_ = cycle_ + rst_left_ + rng_.range(200, 2 * cfg_.reset_every);
    resets_++;
  } else {
    domain_ = false;
  }
  if (domain_) rst_left_--;
  t.domain_rst = domain_;
  t.rst = rst_;

  // A job is presented until taken. During a reset and in the cycle after
  // it every slot gets one, so that a job waits through every reset cycle
  // and is there in the first cycle after it. As from the key unit, a job
  // stays on the port for the cycle after its take, so none follows then.
  for (int e = 0; e < kEngines; e++) {
    bool want = dispatched_ < cfg_.jobs || cfg_.edges;
    bool held = taken_last_[e];
    taken_last_[e] = false;
    if (!presented_[e] && want && !held && (domain_ || rst_ || rst_last_ || !rng_.chance(cfg_.job_gap))) {
      presented_[e] = make_job(e);
      if (presented_[e]) dispatched_++;
    }
    drive_job(e, presented_[e].get());
  }

  // read ports, held off from the first cycle of the domain reset, as the
  // SRAM port is
  for (int e = 0; e < kEngines; e++) {
    put(t.rd_ready, e, 1, !domain_ && !rst_ && !rng_.chance(cfg_.rd_stall));
    bool answer = !domain_ && !rst_ && !reads_[e].empty() && reads_[e].front().due <= cycle_;
    put(t.rd_rsp_valid, e, 1, answer);
    if (answer) {
      uint32_t addr = reads_[e].front().addr;
      Bytes& ring = flow_ring(addr >> 11);
      uint64_t word = 0;
      for (int i = 0; i < 8; i++)
        word |= static_cast<uint64_t>(ring[(addr & 0x7FF) * 8 + i]) << (8 * i);
      if (fault_ == "rsp_data" && ++fault_reads_ == 40) word ^= 1ull << 13;
      put(t.rd_rsp_data, 64 * e, 64, word);
      reads_[e].pop_front();
    } else {
      put(t.rd_rsp_data, 64 * e, 64, rng_.next());
    }
  }

  for (int l = 0; l < kLinks; l++) put(t.ring_ready, l, 1, !rst_ && !rng_.chance(cfg_.ring_stall));
}

void Bench::abandon_all() {
  for (auto& [job, keep] : live_) release(*job);
  live_.clear();
  for (int e = 0; e < kEngines; e++) {
    abandoned_ += outstanding_[e].size();
    outstanding_[e].clear();
    fetches_[e].clear();
    reads_[e].clear();
    rd_held_[e] = false;
  }
  for (int l = 0; l < kLinks; l++) ring_held_[l] = false;
}

// Handshakes and outputs of the cycle, sampled before its rising edge
void Bench::observe() {
  Vslot_tb_top& t = *top_;

  // reset behaviour
  if (trace_ && rst_ && !rst_last_)
    std::printf("cycle %" PRIu64 ": reset starts, job_ready %02x, job_valid %02x\n", cycle_,
                static_cast<unsigned>(get(t.job_ready, 0, kEngines)), static_cast<unsigned>(get(t.job_valid, 0, kEngines)));
  for (int e = 0; e < kEngines; e++) {
    bool job_ready = get(t.job_ready, e, 1);
    if (fault_ == "reset_ready" && rst_ && !fault_done_) job_ready = fault_done_ = true;
    if (rst_ && job_ready) error("slot %d: job_ready high during reset", e);
    if (domain_ && !rst_ && job_ready) error("slot %d: job_ready high in the first cycle of a reset", e);
    if (rst_ && get(t.eg_ready, e, 1)) error("slot %d: eg_ready high during reset", e);
    if (rst_ && rst_last_) {
      if (get(t.rd_valid, e, 1)) error("slot %d: rd_valid high in a second reset cycle", e);
      if (get(t.eg_valid, e, 1)) error("slot %d: eg_valid high in a second reset cycle", e);
      if (get(t.res_valid, e, 1)) error("slot %d: res_valid high in a second reset cycle", e);
    }
    // The job presented in the first cycle after a reset must be taken and
    // sealed like any other. How long it waits is reported, not checked,
    // because the specification sets no limit for the slot.
    if (first_after_reset_ && !rst_) after_reset_wait_[e] = 0;
    if (after_reset_wait_[e] >= 0 && !rst_) {
      if (job_ready) {
        worst_after_reset_ = std::max(worst_after_reset_, after_reset_wait_[e]);
        after_reset_wait_[e] = -1;
      } else {
        after_reset_wait_[e]++;
      }
    }
  }
  if (rst_ && rst_last_)
    for (int l = 0; l < kLinks; l++)
      if (get(t.ring_valid, l, 1)) error("link %d: ring_valid high in a second reset cycle", l);

  // jobs taken
  for (int e = 0; e < kEngines; e++) {
    if (!(get(t.job_valid, e, 1) && get(t.job_ready, e, 1))) continue;
    JobPtr job = presented_[e];
    presented_[e].reset();
    taken_last_[e] = true;
    if (rst_ || domain_) {
      // already reported; the job is lost with the reset
      if (!rst_) {
        first_taken_++;
        first_preps_ += job->prep;
        if (trace_)
          std::printf("cycle %" PRIu64 ": slot %d takes job %" PRIu64 " prep %d in the first cycle of a reset\n",
                      cycle_, e, job->id, job->prep);
      }
      release(*job);
      continue;
    }
    outstanding_[e].push_back(job);
    if (trace_)
      std::printf("cycle %" PRIu64 ": slot %d takes job %" PRIu64 " prep %d suite %d length %d src %d dst %d link %d\n",
                  cycle_, e, job->id, job->prep, int(job->key.suite), job->length, job->src, job->dst, job->link);
    max_outstanding_ = std::max<int>(max_outstanding_, outstanding_[e].size());
    if (!job->prep) {
      live_[job.get()] = job;
      int first = job->src >> 3;
      int count = ((job->src & 7) + job->length + 7) >> 3;
      fetches_[e].push_back({job, first, count, 0});
      if ((job->src + job->length) > kRing) wraps_++;
      if (cfg_.edges) edge_seen_.insert({chacha_slot(e), job->length, job->src & 7, job->dst & 7});
    } else {
      preps_++;
    }
  }

  // SRAM reads: in the ring of the job being fetched, ascending with wrap
  for (int e = 0; e < kEngines; e++) {
    bool valid = get(t.rd_valid, e, 1);
    uint32_t addr = get(t.rd_addr, kAddrW * e, kAddrW);
    if (fault_ == "rd_addr" && valid && get(t.rd_ready, e, 1) && ++fault_reads_ == 25) addr ^= 0x40;
    uint32_t be = get(t.rd_be, 8 * e, 8);
    if (fault_ == "rd_be" && valid && get(t.rd_ready, e, 1) && ++fault_reads_ == 30) be ^= 0x01;
    if (fault_ == "hold" && rd_held_[e] && !fault_done_) valid = false, fault_done_ = true;
    if (rd_held_[e] && !rst_ && !rst_last_ && (!valid || addr != rd_held_addr_[e]))
      error("slot %d: read request withdrawn or changed before it was taken", e);
    rd_held_[e] = valid && !get(t.rd_ready, e, 1);
    rd_held_addr_[e] = addr;
    if (!(valid && get(t.rd_ready, e, 1))) continue;

    bool placed = false;
    while (!fetches_[e].empty()) {
      Fetch& f = fetches_[e].front();
      int index = (static_cast<int>(addr & 0x7FF) - f.first_dw + 2048) % 2048;
      if (static_cast<int>(addr >> 11) == f.job->flow && index >= f.next && index < f.count) {
        // only the lanes that hold the record, because parity is checked on every lane read
        int first_lane = f.job->src & 7, last_lane = (f.job->src + f.job->length - 1) & 7;
        uint32_t expected = 0xFF;
        if (index == 0) expected &= (0xFFu << first_lane) & 0xFF;
        if (index == f.count - 1) expected &= 0xFFu >> (7 - last_lane);
        if (be != expected)
          error("slot %d: read of double word %06x enables lanes %02x, the record holds %02x",
                e, addr, be, expected);
        f.next = index + 1;
        placed = true;
        if (f.next == f.count) fetches_[e].pop_front();
        break;
      }
      if (f.next == 0) break;  // this job has not been read at all yet
      fetches_[e].pop_front();
    }
    if (!placed) {
      if (fetches_[e].empty())
        error("slot %d: read of double word %06x with no record to fetch", e, addr);
      else
        error("slot %d: read of double word %06x, expected flow %d words %d to %d after %d",
              e, addr, fetches_[e].front().job->flow, fetches_[e].front().first_dw,
              (fetches_[e].front().first_dw + fetches_[e].front().count - 1) % 2048,
              fetches_[e].front().next);
    }
    uint64_t due = cycle_ + rng_.range(cfg_.latency_min, cfg_.latency_max);
    due = std::max(due, last_due_[e] + 1);
    last_due_[e] = due;
    reads_[e].push_back({due, addr});
  }

  // slots waiting on the crossbar together
  int waiting = 0;
  for (int e = 0; e < kEngines; e++) waiting += get(t.eg_valid, e, 1) && !get(t.eg_ready, e, 1);
  if (waiting >= 2) contended_++;

  // egress ring writes
  for (int l = 0; l < kLinks; l++) {
    bool valid = get(t.ring_valid, l, 1);
    std::array<uint64_t, 4> value = {get(t.ring_link, 2 * l, 2), get(t.ring_epoch, kEpochW * l, kEpochW),
                                     get(t.ring_addr, 11 * l, 11) << 8 | get(t.ring_be, 8 * l, 8),
                                     get(t.ring_data, 64 * l, 64)};
    if (ring_held_[l] && !rst_ && !rst_last_ && (!valid || value != ring_held_value_[l]))
      error("link %d: ring write withdrawn or changed before it was taken", l);
    ring_held_[l] = valid && !get(t.ring_ready, l, 1);
    ring_held_value_[l] = value;
    if (!(valid && get(t.ring_ready, l, 1))) continue;

    int link = value[0], epoch = value[1], addr = value[2] >> 8, be = value[2] & 0xFF;
    uint64_t data = value[3];
    ring_writes_++;
    if (be && ++fault_writes_ == 50) {
      if (fault_ == "early") continue;
      if (fault_ == "link") link ^= 1;
      if (fault_ == "data") data ^= 1ull << (8 * __builtin_ctz(be));
      if (fault_ == "epoch") epoch ^= 1;
      if (fault_ == "addr") addr = (addr + 700) & 0x7FF;
    }
    if (link != l) error("link %d: ring write carries link %d", l, link);
    for (int i = 0; i < 8; i++) {
      if (!((be >> i) & 1)) continue;
      int offset = addr * 8 + i;
      uint8_t byte = static_cast<uint8_t>(data >> (8 * i));
      ring_[l][offset] = byte;
      Job* j = owner_[l][offset];
      if (!j || !live_.count(j)) {
        error("link %d: write of ring byte %d (epoch %d) outside every chunk in flight (last held by job %" PRIu64 ")",
              l, offset, epoch, released_[l][offset]);
        continue;
      }
      int index = (offset - j->dst + kRing) % kRing;
      if (epoch != j->epoch)
        error("link %d: job %" PRIu64 " byte %d written with epoch %d, job epoch %d", l, j->id, index,
              epoch, j->epoch);
      if (byte != j->chunk[index]) {
        j->mismatched = true;
        error("link %d: job %" PRIu64 " (slot %d, length %d, src %d, dst %d) byte %d is %02x, expected %02x",
              l, j->id, j->slot, j->length, j->src, j->dst, index, byte, j->chunk[index]);
      }
      if (!j->written[index]) {
        j->written[index] = true;
        j->bytes_written++;
        if (j->resulted && j->bytes_written == static_cast<int>(j->chunk.size())) {
          release(*j);
          live_.erase(j);
        }
      }
    }
  }

  // results, in job order per slot
  for (int e = 0; e < kEngines; e++) {
    if (!get(t.res_valid, e, 1)) continue;
    if (fault_ == "result" && ++fault_results_ == 20) continue;
    if (outstanding_[e].empty()) {
      error("slot %d: result with no job in the slot", e);
      continue;
    }
    JobPtr job = outstanding_[e].front();
    outstanding_[e].pop_front();
    Job& j = *job;
    uint64_t prep = get(t.res_prep, e, 1), flow = get(t.res_flow, kFlowW * e, kFlowW);
    uint64_t link = get(t.res_link, 2 * e, 2), epoch = get(t.res_epoch, kEpochW * e, kEpochW);
    uint64_t dst = get(t.res_dst, kRingW * e, kRingW), bytes = get(t.res_bytes, 19 * e, 19);
    uint64_t length = get(t.res_length, kLenW * e, kLenW);
    if (prep != j.prep || flow != static_cast<uint64_t>(j.flow) || epoch != static_cast<uint64_t>(j.epoch))
      error("slot %d: job %" PRIu64 " result prep %d flow %d epoch %d, expected %d %d %d", e, j.id,
            int(prep), int(flow), int(epoch), j.prep, j.flow, j.epoch);
    if (j.prep) {
      uint8_t hkey[16];
      get_bytes(t.res_hkey, 128 * e, 128, hkey);
      if (fault_ == "hkey" && !fault_done_) hkey[3] ^= 0x10, fault_done_ = true;
      if (std::memcmp(hkey, j.hkey.data(), 16) != 0) error("slot %d: job %" PRIu64 " prep returned a wrong H", e, j.id);
    } else {
      if (link != static_cast<uint64_t>(j.link) || dst != static_cast<uint64_t>(j.dst) ||
          bytes != static_cast<uint64_t>(j.length + kOverhead) || length != static_cast<uint64_t>(j.length))
        error("slot %d: job %" PRIu64 " result link %d dst %d bytes %d length %d, expected %d %d %d %d", e,
              j.id, int(link), int(dst), int(bytes), int(length), j.link, j.dst, j.length + kOverhead, j.length);
      if (j.bytes_written != static_cast<int>(j.chunk.size())) {
        int missing = -1;
        for (size_t i = 0; i < j.written.size() && missing < 0; i++)
          if (!j.written[i]) missing = static_cast<int>(i);
        error("slot %d: job %" PRIu64 " (link %d, length %d, dst %d) result before %zu of %zu bytes were "
              "written (first missing byte %d)", e, j.id, j.link, j.length, j.dst,
              j.chunk.size() - j.bytes_written, j.chunk.size(), missing);
      }
      // A wrong chunk that still opens was sealed correctly from the wrong
      // plaintext, which points at the fetch and not at the core.
      if (j.mismatched && j.bytes_written == static_cast<int>(j.chunk.size())) {
        Bytes record(j.chunk.size() - 4), inner;
        for (size_t i = 0; i < record.size(); i++) record[i] = ring_[j.link][(j.dst + 4 + i) % kRing];
        if (tlsr::open_record(j.key, j.seq, record.data(), record.size(), inner)) {
          int first = -1;
          for (int i = 0; i < j.length && first < 0; i++)
            if (inner[i] != flow_ring(j.flow)[(j.src + i) % kRing]) first = i;
          std::printf("NOTE job %" PRIu64 ": the written record opens under the job's key, so it sealed "
                      "other content (first wrong content byte %d, ctype %02x)\n", j.id, first, inner.back());
        } else {
          std::printf("NOTE job %" PRIu64 ": the written record does not open under the job's key\n", j.id);
        }
      }
      bytes_sealed_ += j.length;
      j.resulted = true;
      if (j.bytes_written == static_cast<int>(j.chunk.size())) {
        release(j);
        live_.erase(&j);
      }
    }
    completed_++;
  }
}

int Bench::run() {
  Vslot_tb_top& t = *top_;
  uint64_t limit = cfg_.edges ? 3000000 : 1500000;
  uint64_t idle = 0;
  auto done = [&] {
    if (!cfg_.edges && dispatched_ < cfg_.jobs) return false;
    if (cfg_.edges && (!edge_todo_[0].empty() || !edge_todo_[1].empty())) return false;
    for (int e = 0; e < kEngines; e++)
      if (presented_[e] || !outstanding_[e].empty() || !edge_retry_[e].empty()) return false;
    return live_.empty();
  };

  t.clk = 0;
  while (!done() && cycle_ < limit) {
    drive_inputs();
    t.clk = 0;
    t.eval();
    int before = completed_;
    observe();
    idle = completed_ != before ? 0 : idle + 1;
    t.clk = 1;
    t.eval();
    if (rst_) abandon_all();
    first_after_reset_ = rst_;
    rst_last_ = rst_;
    cycle_++;
    if (idle > 200000) {
      error("no result for 200,000 cycles");
      break;
    }
  }
  if (!done()) {
    int left = 0;
    for (int e = 0; e < kEngines; e++) left += outstanding_[e].size() + (presented_[e] ? 1 : 0);
    error("scenario did not finish: %d jobs left after %" PRIu64 " cycles", left, cycle_);
  }
  for (auto& [job, keep] : live_)
    if (job->resulted)
      error("job %" PRIu64 " (slot %d) got its result but %zu chunk bytes were never written", job->id,
            job->slot, job->chunk.size() - job->bytes_written);
  if (cfg_.edges) {
    int classes = TB_SKU == 1 ? 2 : 1;
    size_t want = classes * 9 * 64;
    if (edge_seen_.size() != want) error("edge cases covered: %zu of %zu", edge_seen_.size(), want);
  }
  if (scenario_ == "wrap" && wraps_ == 0) error("no record wrapped the ring end");
  if (cfg_.reset_every && resets_ < 3) error("only %d resets", resets_);
  t.final();

  std::printf("scenario %s, SKU %c: %d jobs (%d prep), %d results, %d abandoned by %d resets, "
              "%" PRIu64 " content bytes, %d ring writes, %d wraps, %d contended cycles, "
              "%d jobs most in a slot, %" PRIu64 " cycles\n",
              scenario_.c_str(), TB_SKU ? 'B' : 'A', dispatched_, preps_, completed_, abandoned_,
              resets_, bytes_sealed_, ring_writes_, wraps_, contended_, max_outstanding_, cycle_);
  std::printf("scenario %s, SKU %c: %d jobs taken in the first cycle of a reset and lost, %d of them preps\n",
              scenario_.c_str(), TB_SKU ? 'B' : 'A', first_taken_, first_preps_);
  std::printf("scenario %s, SKU %c: slots became ready at most %d cycle(s) after a reset ended\n",
              scenario_.c_str(), TB_SKU ? 'B' : 'A', worst_after_reset_);
  for (auto& [kind, count] : error_kinds_) {
    std::printf("errors: %d of \"%s\"\n", count, kind.c_str());
  }
  std::printf("scenario %s, SKU %c: %s (%d errors)\n", scenario_.c_str(), TB_SKU ? 'B' : 'A',
              errors_ ? "FAIL" : "PASS", errors_);
  return errors_ ? 1 : 0;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string scenario = "mixed", fault;
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg.rfind("+scenario=", 0) == 0) scenario = arg.substr(10);
    if (arg.rfind("+seed=", 0) == 0) seed = std::strtoull(arg.c_str() + 6, nullptr, 0);
    if (arg.rfind("+fault=", 0) == 0) fault = arg.substr(7);
  }
  Bench bench(scenario, seed, fault);
  for (int i = 1; i < argc; i++)
    if (std::string(argv[i]) == "+trace") bench.trace_ = true;
  return bench.run();
}
