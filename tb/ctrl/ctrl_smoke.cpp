// Control domain smoke test
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Vctrl_harness.h"
#include "../common/bench_coverage.hpp"
#include "modem/frame.hpp"
#include "verilated.h"

#ifdef CTRL_INJECT
#include <fstream>
#include <random>
#include <sstream>

#include "Vctrl_harness___024root.h"
#include "scramble.h"
#endif

namespace {

constexpr uint64_t ctrl_half_ps = 8333;
constexpr uint64_t rx_half_ps = 3906;
constexpr uint64_t far_half_ps = 4167;
constexpr int uart_bit_cycles = 65;
constexpr int rows = 8;
constexpr int command_rows = 12;

// register addresses
constexpr uint16_t reg_id = 0x0000;
constexpr uint16_t reg_status = 0x0002;
constexpr uint16_t reg_loopback = 0x0005;
constexpr uint16_t reg_clock_events = 0x0007;
constexpr uint16_t reg_command_counter = 0x0008;
constexpr uint16_t reg_command_stats = 0x0009;
constexpr uint16_t reg_unit_reset = 0x0004;
constexpr uint16_t reg_unit_reset_time = 0x000D;
constexpr uint16_t reg_count_ecc = 0x000E;
constexpr uint16_t reg_tm_rows = 0x0200;
constexpr uint16_t reg_tm_route = 0x0201;
constexpr uint16_t reg_tc_stored = 0x0210;
constexpr uint16_t reg_tc_half = 0x0204;
constexpr uint16_t reg_tc_sent = 0x0214;
constexpr uint16_t reg_tm_sent = 0x021C;
constexpr uint16_t reg_ecc = 0x0220;

int passed = 0;
int failed = 0;
bool plant = false;

// every register write that the test asks for, by command frame or request,
// and every bit sent to telemetry input 0
std::vector<std::pair<uint16_t, uint32_t>> intended_writes;
std::vector<uint8_t> telemetry_sent[4];
std::vector<std::pair<int, std::vector<uint16_t>>> telecommand_sent;

void check(bool ok, const std::string& what) {
    if (ok) {
        ++passed;
        std::printf("  ok   %s\n", what.c_str());
    } else {
        ++failed;
        std::printf("  FAIL %s\n", what.c_str());
    }
    std::fflush(stdout);
}

struct Response {
    bool complete = false;
    uint8_t status = 0xFF;
    uint32_t data = 0;
};

class Bench {
public:
    Bench() : top(std::make_unique<Vctrl_harness>()) {
        top->board_reset = 1;
        top->maint_rx = 1;
        top->tm_clk = 0;
        top->tm_data = 0;
        top->mod_ready = 3;
        top->mod_free = 0x4040;
        top->pn_ok = 0;
        top->trx_miso = 1;
        top->flash_miso = 1;
        top->eval();
    }
    ~Bench() { bench_coverage::save(top->contextp()); }

    std::unique_ptr<Vctrl_harness> top;
    uint64_t trace = 1469598103934665603ull;
    int scramble_copies = 0;
    int scrambles = 0;
    int ram_flips = 0;
    bool tracing = true;
    int unit_reset_run = 0;
    int unit_reset_length = 0;
    uint32_t unit_reset_bits = 0;
    int spi_frames = 0;
    int spi_cut = 0;
    int spi_edges = 0;
    bool spi_csn = true;
    bool spi_sclk = false;
    uint32_t spi_bits = 0;
    std::vector<uint32_t> log_spi;
    bool spi_plant = false;
    uint64_t now = 0;
    uint64_t next_ctrl = ctrl_half_ps;
    uint64_t next_rx = rx_half_ps;
    uint64_t next_far = far_half_ps;
    bool rx_running = true;
    uint64_t cycles = 0;

    // single register flips: count changes, or flip one register once
    bool single_count = false;
    int single_index = -1;
    uint64_t single_at_change = 0;
    uint64_t single_at_cycle = 0;
    bool single_flipped = false;
    uint64_t single_flip_cycle = 0;
    std::vector<uint64_t> single_changes;
    std::vector<uint64_t> single_last;

    // one flip of a RAM read register in the cycle a send word is captured
    uint64_t send_flip_at = 0;
    uint64_t send_captures_seen = 0;
    bool send_flipped = false;
    int send_flip_channel = -1;

    // event log of the outputs that carry data
    std::vector<std::pair<int, std::vector<uint16_t>>> log_tm;
    std::vector<std::pair<int, std::vector<uint8_t>>> log_tc;
    std::vector<std::vector<uint64_t>> log_bridge;
    std::vector<std::vector<uint64_t>> log_response;
    std::vector<uint8_t> tc_frame[4];
    uint64_t tc_last_rise[4] = {};
    unsigned bridge_last = 0;
    int tc_drops = 0;

    // maintenance line
    std::deque<int> uart_out;
    int uart_out_timer = 0;
    int uart_in_phase = -1;
    int uart_in_timer = 0;
    int uart_in_bits = 0;
    std::vector<uint8_t> uart_in;

    // telemetry inputs
    std::deque<int> tm_bits[4];
    int tm_period = 12;
    int tm_timer[4] = {};
    bool tm_high[4] = {};

    // decoded frame inputs
    std::deque<std::pair<uint16_t, bool>> fr_queue[4];

    // modulator outputs
    std::vector<uint16_t> mod_words[2];
    std::vector<std::vector<uint16_t>> mod_frames[2];

    // telecommand outputs
    bool tc_clk_last[4] = {};
    std::vector<uint8_t> tc_bits[4];
    bool tc_quiet_broken[4] = {};

    // step the three clocks to the next ctrl rising edge
    void cycle() {
        for (;;) {
            uint64_t next = next_ctrl;
            if (rx_running && next_rx < next) next = next_rx;
            if (next_far < next) next = next_far;
            now = next;
            bool ctrl_edge = false;
            if (next_ctrl == now) {
                const bool rising = !top->clk_ctrl;
                if (rising) before_edge();
                top->clk_ctrl = !top->clk_ctrl;
                next_ctrl += ctrl_half_ps;
                ctrl_edge = rising;
            }
            if (rx_running && next_rx == now) {
                top->clk_rx = !top->clk_rx;
                next_rx += rx_half_ps;
            }
            if (next_far == now) {
                top->clk_far = !top->clk_far;
                next_far += far_half_ps;
            }
            top->eval();
            if (ctrl_edge) {
                ++cycles;
                upset();
                after_edge();
                top->eval();
                record();
                // length and bits of the last unit reset request
                if (top->unit_reset) {
                    unit_reset_run = unit_reset_bits == top->unit_reset ? unit_reset_run + 1 : 1;
                    unit_reset_bits = top->unit_reset;
                } else if (unit_reset_run) {
                    unit_reset_length = unit_reset_run;
                    unit_reset_run = 0;
                }
                return;
            }
        }
    }

    void run(uint64_t count) {
        for (uint64_t i = 0; i < count; ++i) cycle();
    }

    // Every 1,009 cycles, XOR random bits into every triplicated flop of one
    // copy (or of two copies, to show that the check can fail). Every 4,099
    // cycles, flip one bit of a random word in every frame buffer (or two).
    void upset() {
#ifdef CTRL_INJECT
        static const char* seed = std::getenv("CTRL_SEED");
        static std::mt19937_64 rng(seed ? std::strtoull(seed, nullptr, 10) : 12345);
        if (tracing && (single_count || single_index >= 0)) single_upset(rng);
        if (tracing) send_upset(rng);
        if (scramble_copies == 0 || !tracing) return;
        if (cycles % 4099 == 0) {
            flip_ram_words(top->rootp, rng, scramble_copies);
            ++ram_flips;
        }
        if (cycles % 1009 != 0) return;
        const int copy = static_cast<int>((cycles / 1009) % 3);
        scramble_copy(top->rootp, copy, rng, rx_running);
        if (scramble_copies > 1) scramble_copy(top->rootp, (copy + 1) % 3, rng, rx_running);
        ++scrambles;
        top->eval();
#endif
    }

#ifdef CTRL_INJECT
    // Flip one bit of one single register right after its chosen change, or
    // at a chosen cycle, so that the flip lands on live data.
    void single_upset(std::mt19937_64& rng) {
        const int first = single_count ? 0 : single_index;
        const int last = single_count ? single_registers : single_index;
        for (int index = first; index <= last; ++index) {
            const uint64_t value = single_read(top->rootp, index);
            if (value != single_last[index]) ++single_changes[index];
            single_last[index] = value;
        }
        if (single_count || single_flipped) return;
        const bool plant_index = single_index == single_registers;
        const bool due = single_at_change != 0
                             ? (plant_index ? single_changes[single_index] >= single_at_change && plant_offered(top->rootp)
                                            : single_changes[single_index] == single_at_change)
                             : cycles == single_at_cycle;
        if (!due) return;
        const int bit = static_cast<int>(rng() % static_cast<uint64_t>(single_width(single_index)));
        single_flip(top->rootp, single_index, bit);
        single_last[single_index] = single_read(top->rootp, single_index);
        single_flipped = true;
        single_flip_cycle = cycles;
        top->eval();
    }
#endif

#ifdef CTRL_INJECT
    // Count the cycles that end with a send word capture, and flip one bit of
    // that channel's RAM read register in the chosen one, before the capture.
    void send_upset(std::mt19937_64& rng) {
        const unsigned channels = send_captures(top->rootp);
        if (channels == 0) return;
        ++send_captures_seen;
        if (send_flipped || send_flip_at == 0 || send_captures_seen != send_flip_at) return;
        int channel = 0;
        while (!((channels >> channel) & 1u)) ++channel;
        send_flip(top->rootp, channel, static_cast<int>(rng() % 16));
        send_flipped = true;
        single_flipped = true;
        send_flip_channel = channel;
        single_flip_cycle = cycles;
        top->eval();
    }
#endif

    // majority of three copies of a field
    static uint64_t vote(uint64_t a, uint64_t b, uint64_t c) { return (a & b) | (a & c) | (b & c); }

    // Log telecommand frames, split at the test's payload length or where the
    // clock rests for 150 cycles, and every bridge access the far sides see.
    void log_outputs() {
        for (int c = 0; c < 4; ++c) {
            if (!tc_frame[c].empty() && cycles - tc_last_rise[c] > 150) {
                log_tc.push_back({c, tc_frame[c]});
                tc_frame[c].clear();
            }
        }
#ifdef CTRL_INJECT
        auto* root = top->rootp;
        const unsigned requests[3] = {root->ctrl_harness__DOT__rx_br_req, root->ctrl_harness__DOT__dsp_br_req,
                                      root->ctrl_harness__DOT__loop_br_req};
        unsigned active = 0;
        for (int t = 0; t < 3; ++t) {
            if (vote(requests[t] & 1, (requests[t] >> 1) & 1, (requests[t] >> 2) & 1)) active |= 1u << t;
        }
        for (int t = 0; t < 3; ++t) {
            if (!((active >> t) & 1) || ((bridge_last >> t) & 1)) continue;
            const unsigned write = root->ctrl_harness__DOT__br_write;
            const uint64_t addr = root->ctrl_harness__DOT__br_addr;
            const auto& wdata = root->ctrl_harness__DOT__br_wdata;
            log_bridge.push_back({static_cast<uint64_t>(t), vote(write & 1, (write >> 1) & 1, (write >> 2) & 1),
                                  vote(addr & 0xFFFF, (addr >> 16) & 0xFFFF, (addr >> 32) & 0xFFFF),
                                  vote(wdata[0], wdata[1], wdata[2])});
        }
        bridge_last = active;
        const unsigned dropped = root->ctrl_harness__DOT__u_ctrl__DOT__tc_failed;
        for (int c = 0; c < 4; ++c) tc_drops += (dropped >> c) & 1;
#endif
    }

    // fold every output into a trace hash
    void record() {
        if (!tracing) return;
        const uint64_t values[] = {top->maint_tx, top->tc_clk, top->tc_data, top->fr_ready, top->mod_valid,
                                   top->mod_data, top->mod_last, top->rx_reset_req, top->hold, top->trx_tx_en,
                                   top->loopback, top->unit_reset, top->trx_sclk, top->trx_mosi, top->trx_csn,
                                   top->flash_clk, top->flash_csn, top->flash_mosi, top->reboot_n};
        for (uint64_t value : values) trace = (trace ^ value) * 1099511628211ull;

        // Count whole and cut SPI transfers. The output register starts at
        // zero before the first clock, which is not a transfer.
        if (cycles < 8) spi_csn = true;
        if (spi_csn && !top->trx_csn) spi_edges = 0;
        if (!top->trx_csn && !spi_sclk && top->trx_sclk) {
            ++spi_edges;
            spi_bits = ((spi_bits << 1) | top->trx_mosi) & 0xFFFFFFu;
        }
#ifdef CTRL_INJECT
        // The planted escape flips the next bit to be sent (shift bit 22,
        // state bit 52) in all three copies, in the third transfer.
        if (spi_plant && !single_flipped && spi_frames == 2 && !top->trx_csn && spi_edges == 4) {
            auto* root = top->rootp;
            root->ctrl_harness__DOT__u_ctrl__DOT__u_spi__DOT__u_state__DOT__tmr_copy0__DOT__state[1] ^= 1u << 20;
            root->ctrl_harness__DOT__u_ctrl__DOT__u_spi__DOT__u_state__DOT__tmr_copy1__DOT__state[1] ^= 1u << 20;
            root->ctrl_harness__DOT__u_ctrl__DOT__u_spi__DOT__u_state__DOT__tmr_copy2__DOT__state[1] ^= 1u << 20;
            single_flipped = true;
            single_flip_cycle = cycles;
        }
#endif
        if (!spi_csn && top->trx_csn) {
            if (spi_edges == 24) {
                ++spi_frames;
                log_spi.push_back(spi_bits);
            } else ++spi_cut;
        }
        spi_csn = top->trx_csn;
        spi_sclk = top->trx_sclk;
    }

    // take transfers that the edge completes
    void before_edge() {
        for (int c = 0; c < 4; ++c) {
            if (((top->fr_valid >> c) & 1) && ((top->fr_ready >> c) & 1)) fr_queue[c].pop_front();
        }
        for (int m = 0; m < 2; ++m) {
            if (((top->mod_valid >> m) & 1) && ((top->mod_ready >> m) & 1)) {
                mod_words[m].push_back(static_cast<uint16_t>(top->mod_data >> (16 * m)));
                if ((top->mod_last >> m) & 1) {
                    log_tm.push_back({m, mod_words[m]});
                    mod_frames[m].push_back(mod_words[m]);
                    mod_words[m].clear();
                }
            }
        }
    }

    // drive inputs and watch outputs for the next cycle
    void after_edge() {
        // maintenance transmit
        if (uart_out_timer > 0) --uart_out_timer;
        if (uart_out_timer == 0) {
            if (!uart_out.empty()) {
                top->maint_rx = uart_out.front();
                uart_out.pop_front();
                uart_out_timer = uart_bit_cycles;
            } else top->maint_rx = 1;
        }

        // maintenance receive
        const int line = top->maint_tx;
        if (uart_in_phase < 0) {
            if (!line) {
                uart_in_phase = 0;
                uart_in_timer = uart_bit_cycles / 2;
                uart_in_bits = 0;
            }
        } else if (--uart_in_timer == 0) {
            uart_in_timer = uart_bit_cycles;
            if (uart_in_phase == 0) uart_in_phase = 1;
            else if (uart_in_phase <= 8) {
                uart_in_bits |= line << (uart_in_phase - 1);
                ++uart_in_phase;
            } else {
                uart_in.push_back(static_cast<uint8_t>(uart_in_bits));
                uart_in_phase = -1;
            }
        }

        // telemetry inputs, data changes on the falling edge
        for (int i = 0; i < 4; ++i) {
            if (++tm_timer[i] < tm_period / 2) continue;
            const unsigned mask = 1u << i;
            tm_timer[i] = 0;
            if (tm_high[i]) {
                tm_high[i] = false;
                if (!tm_bits[i].empty()) tm_bits[i].pop_front();
                if (!tm_bits[i].empty())
                    top->tm_data = (top->tm_data & ~mask) | (static_cast<unsigned>(tm_bits[i].front()) << i);
            } else if (!tm_bits[i].empty()) {
                tm_high[i] = true;
            }
            top->tm_clk = (top->tm_clk & ~mask) | (tm_high[i] ? mask : 0u);
        }

        // decoded frames
        unsigned valid = 0, last = 0;
        uint64_t data = 0;
        for (int c = 0; c < 4; ++c) {
            if (!fr_queue[c].empty()) {
                valid |= 1u << c;
                if (fr_queue[c].front().second) last |= 1u << c;
                data |= static_cast<uint64_t>(fr_queue[c].front().first) << (16 * c);
            }
        }
        top->fr_valid = valid;
        top->fr_last = last;
        top->fr_data = data;

        // telecommand outputs
        for (int c = 0; c < 4; ++c) {
            const bool clk = (top->tc_clk >> c) & 1;
            const bool bit = (top->tc_data >> c) & 1;
            if (clk && !tc_clk_last[c]) {
                tc_bits[c].push_back(bit);
                tc_frame[c].push_back(bit);
                tc_last_rise[c] = cycles;
                if (static_cast<int>(tc_frame[c].size()) == modem::payload_bits(rows)) {
                    if (tracing) log_tc.push_back({c, tc_frame[c]});
                    tc_frame[c].clear();
                }
            }
            tc_clk_last[c] = clk;
        }
        if (tracing) log_outputs();
    }

    void send_tm_bits(const modem::Bits& bits, int input = 0) {
        const bool idle = tm_bits[input].empty();
        for (uint8_t b : bits) tm_bits[input].push_back(b);
        telemetry_sent[input].insert(telemetry_sent[input].end(), bits.begin(), bits.end());
        if (idle)
            top->tm_data = (top->tm_data & ~(1u << input)) | (static_cast<unsigned>(tm_bits[input].front()) << input);
    }

    void send_frame(int channel, const std::vector<uint16_t>& words) {
        for (size_t i = 0; i < words.size(); ++i) fr_queue[channel].push_back({words[i], i + 1 == words.size()});
        telecommand_sent.push_back({channel, words});
    }

    // one maintenance request and its response
    Response request(uint8_t opcode, uint16_t addr, uint32_t data, bool bad_checksum = false) {
        std::vector<uint8_t> bytes = {opcode,
                                      static_cast<uint8_t>(addr >> 8),
                                      static_cast<uint8_t>(addr),
                                      static_cast<uint8_t>(data >> 24),
                                      static_cast<uint8_t>(data >> 16),
                                      static_cast<uint8_t>(data >> 8),
                                      static_cast<uint8_t>(data)};
        uint8_t sum = 0;
        for (uint8_t b : bytes) sum = static_cast<uint8_t>(sum + b);
        bytes.push_back(static_cast<uint8_t>(-sum + (bad_checksum ? 1 : 0)));
        if (opcode == 0x02 && !bad_checksum) intended_writes.push_back({addr, data});
        for (uint8_t b : bytes) {
            uart_out.push_back(0);
            for (int i = 0; i < 8; ++i) uart_out.push_back((b >> i) & 1);
            uart_out.push_back(1);
        }
        uart_in.clear();
        Response response;
        for (int i = 0; i < 40000 && uart_in.size() < 6; ++i) cycle();
        if (uart_in.size() < 6) {
            if (tracing) log_response.push_back({0, 0, 0, 0});
            return response;
        }
        uint8_t check = 0;
        for (uint8_t b : uart_in) check = static_cast<uint8_t>(check + b);
        response.complete = check == 0;
        response.status = uart_in[0];
        response.data = (uint32_t(uart_in[1]) << 24) | (uint32_t(uart_in[2]) << 16) | (uint32_t(uart_in[3]) << 8) |
                        uart_in[4];
        if (tracing) log_response.push_back({1, response.complete ? 1u : 0u, response.status, response.data});
        return response;
    }

    Response read(uint16_t addr) { return request(0x01, addr, 0); }
    Response write(uint16_t addr, uint32_t data) { return request(0x02, addr, data); }

    // wait for a condition, up to a limit
    template <typename F>
    uint64_t wait_for(F condition, uint64_t limit) {
        for (uint64_t i = 0; i < limit; ++i) {
            if (condition()) return i;
            cycle();
        }
        return limit;
    }
};

std::vector<uint16_t> command_frame(int channel, uint16_t counter, const std::vector<modem::RegisterWrite>& writes) {
    modem::Command command;
    command.counter = counter;
    command.writes = writes;
    for (const auto& write : writes) intended_writes.push_back({write.address, write.data});
    const uint16_t header = modem::pack_header({static_cast<unsigned>(channel), modem::FrameType::command, 1});
    std::vector<uint16_t> words = modem::frame_words(header, modem::command_payload(command, command_rows));
    if (plant) words[1] ^= 0x0100;
    return words;
}

// a command frame with its write count and zero byte set by hand
std::vector<uint16_t> command_frame_raw(int channel, uint16_t counter, unsigned count, unsigned zero,
                                        const std::vector<modem::RegisterWrite>& writes) {
    modem::Command command;
    command.counter = counter;
    command.writes = writes;
    for (const auto& write : writes) intended_writes.push_back({write.address, write.data});
    modem::Bits bits = modem::command_payload(command, command_rows);
    for (int i = 0; i < 8; ++i) {
        bits[16 + i] = (count >> (7 - i)) & 1;
        bits[24 + i] = (zero >> (7 - i)) & 1;
    }
    const uint16_t header = modem::pack_header({static_cast<unsigned>(channel), modem::FrameType::command, 1});
    return modem::frame_words(header, bits);
}

// parse a frame of the test row count, or report a bad length as a bad CRC
modem::WordFrame parse(const std::vector<uint16_t>& words) {
    if (static_cast<int>(words.size()) != modem::frame_word_count(rows)) return {};
    return modem::parse_words(words, rows);
}

modem::Bits pattern_bits(int count, unsigned seed) {
    modem::Bits bits(count);
    unsigned state = seed;
    for (int i = 0; i < count; ++i) {
        state = state * 1103515245u + 12345u;
        bits[i] = (state >> 16) & 1;
    }
    return bits;
}

// bring the clock monitor to the running state
void relock(Bench& bench, uint64_t already, bool timed = true) {
    bench.top->pn_ok = 0;
    const uint64_t released = already + bench.wait_for([&] { return !bench.top->rx_reset_req; }, 20000);
    bench.run(200);
    const bool quiet = bench.top->hold && !bench.top->trx_tx_en;
    bench.top->pn_ok = 1;
    const uint64_t running = bench.wait_for([&] { return bench.top->trx_tx_en && !bench.top->hold; }, 100);
    std::printf("  rx reset released after %llu cycles, running %llu cycles after PN pass\n",
                static_cast<unsigned long long>(released), static_cast<unsigned long long>(running));
    if (timed) check(released >= 6000 && released < 6400, "rx reset held for 100 us of toggles");
    check(quiet, "hold and transmit disable kept until the PN check passes");
    check(running < 100, "hold released and transmit enabled after the PN check");
}

constexpr uint64_t reset_settle = 10;

#ifdef CTRL_INJECT
// events of one run, as written by the clean run and compared by a flip run
struct EventLog {
    uint64_t trace = 0;
    std::vector<std::pair<int, std::vector<uint16_t>>> tm;
    std::vector<std::pair<int, std::vector<uint8_t>>> tc;
    std::vector<std::vector<uint64_t>> bridge;
    std::vector<std::vector<uint64_t>> response;
    std::vector<uint32_t> spi;
    int tc_drops = 0;
};

void write_log(const Bench& bench, const char* path) {
    std::ofstream out(path);
    out << "trace " << bench.trace << "\n";
    out << "drops " << bench.tc_drops << "\n";
    for (const auto& [m, words] : bench.log_tm) {
        out << "tm " << m << " " << words.size();
        for (uint16_t word : words) out << " " << word;
        out << "\n";
    }
    for (const auto& [c, bits] : bench.log_tc) {
        out << "tc " << c << " ";
        for (uint8_t bit : bits) out << static_cast<int>(bit);
        out << "\n";
    }
    for (const auto& access : bench.log_bridge) out << "br " << access[0] << " " << access[1] << " " << access[2] << " "
                                                    << access[3] << "\n";
    for (const auto& response : bench.log_response) out << "rsp " << response[0] << " " << response[1] << " "
                                                        << response[2] << " " << response[3] << "\n";
    for (uint32_t frame : bench.log_spi) out << "spi " << frame << "\n";
    for (int index = 0; index <= single_registers; ++index)
        out << "changes " << index << " " << bench.single_changes[index] << " " << single_name(index) << "\n";
    out << "captures " << bench.send_captures_seen << "\n";
}

EventLog read_log(const char* path) {
    EventLog log;
    std::ifstream in(path);
    std::string line;
    while (std::getline(in, line)) {
        std::istringstream fields(line);
        std::string kind;
        fields >> kind;
        if (kind == "trace") fields >> log.trace;
        if (kind == "drops") fields >> log.tc_drops;
        if (kind == "tm") {
            int m = 0;
            size_t count = 0;
            fields >> m >> count;
            std::vector<uint16_t> words(count);
            for (auto& word : words) fields >> word;
            log.tm.push_back({m, words});
        }
        if (kind == "tc") {
            int c = 0;
            std::string text;
            fields >> c >> text;
            std::vector<uint8_t> bits;
            for (char bit : text) bits.push_back(static_cast<uint8_t>(bit - '0'));
            log.tc.push_back({c, bits});
        }
        if (kind == "spi") {
            uint32_t frame = 0;
            fields >> frame;
            log.spi.push_back(frame);
        }
        if (kind == "br" || kind == "rsp") {
            std::vector<uint64_t> values(4);
            for (auto& value : values) fields >> value;
            (kind == "br" ? log.bridge : log.response).push_back(values);
        }
    }
    return log;
}

// a frame equal to, or cut short from, another
bool prefix_of(const std::vector<uint8_t>& part, const std::vector<uint8_t>& whole) {
    return part.size() <= whole.size() && std::equal(part.begin(), part.end(), whole.begin());
}

// a telemetry payload that was sent in one piece to the input its header names
bool sent_payload(const std::vector<uint16_t>& words) {
    const auto frame = parse(words);
    const auto& sent = telemetry_sent[(frame.header >> 14) & 3u];
    return !frame.payload.empty() &&
           std::search(sent.begin(), sent.end(), frame.payload.begin(), frame.payload.end()) != sent.end();
}

bool good_frame(const std::vector<uint16_t>& words) { return parse(words).crc_ok; }

// A flip passes when nothing wrong got out. Wrong means a telemetry frame
// with a good CRC whose payload was never sent, a telecommand frame that is
// not equal to or cut short from a clean one, a bridge write that the test
// never asked for, or a changed response that nothing explains. Caught means
// telemetry frames with a bad CRC, telecommand frames dropped and counted on
// leaving their buffer, requests refused for their checksum, or one readback
// value where the flip hit the response. After a caught frame or request,
// later readbacks and timing may differ, since for example a dropped command
// frame changes what the next one finds.
int judge_flip(const Bench& bench, const EventLog& clean, bool response_register) {
    std::printf("flipped %s after change %llu at cycle %llu\n",
                bench.spi_plant ? "SPI shift register bit 22 in all copies" : single_name(bench.single_index),
                static_cast<unsigned long long>(bench.single_at_change),
                static_cast<unsigned long long>(bench.single_flip_cycle));
    if (!bench.single_flipped) {
        std::printf("  ESCAPED no flip was made\n0 passed, 1 failed\n");
        return 1;
    }
    if (bench.trace == clean.trace) {
        std::printf("masked: output trace equal to the clean run\n1 passed, 0 failed\n");
        return 0;
    }
    std::vector<std::string> caught, escaped;

    // telemetry frames
    for (int m = 0; m < 2; ++m) {
        std::vector<std::vector<uint16_t>> good, clean_good;
        int bad = 0;
        for (const auto& [sender, words] : bench.log_tm) {
            if (sender != m) continue;
            if (good_frame(words)) good.push_back(words);
            else ++bad;
        }
        for (const auto& [sender, words] : clean.tm) {
            if (sender == m && good_frame(words)) clean_good.push_back(words);
        }
        // A frame that timing moved is still right if its payload was sent.
        std::vector<std::vector<uint16_t>> unmatched;
        for (const auto& words : good) {
            bool seen = false;
            for (const auto& other : clean_good) seen = seen || other == words;
            if (!seen) unmatched.push_back(words);
        }
        for (const auto& words : unmatched) {
            if (sent_payload(words)) std::printf("  telemetry frame not in the clean run, payload as sent\n");
            else escaped.push_back("telemetry frame with a good CRC and a payload never sent");
        }
        if (bad > 0) caught.push_back(std::to_string(bad) + " telemetry frame(s) with a bad CRC on modulator " +
                                      std::to_string(m));
    }

    // telecommand frames, each equal to or cut short from a payload sent to its carrier
    for (const auto& [output, bits] : bench.log_tc) {
        bool sent = false;
        for (const auto& [carrier, words] : telecommand_sent) {
            const modem::WordFrame frame = parse(words);
            sent = sent || (carrier == output && frame.crc_ok && prefix_of(bits, frame.payload));
        }
        if (!sent) escaped.push_back("telecommand frame on output " + std::to_string(output) + " never sent");
    }
    if (bench.tc_drops > clean.tc_drops)
        caught.push_back(std::to_string(bench.tc_drops - clean.tc_drops) +
                         " telecommand frame(s) dropped and counted on leaving the buffer");

    // bridge accesses
    for (const auto& access : bench.log_bridge) {
        if (!access[1]) continue;
        const std::pair<uint16_t, uint32_t> write = {static_cast<uint16_t>(access[2]),
                                                     static_cast<uint32_t>(access[3])};
        bool asked = false;
        for (const auto& item : intended_writes) asked = asked || item == write;
        if (!asked) escaped.push_back("bridge write the test never asked for");
    }

    // SPI transfers, which carry no check of their own, as in the clean run
    if (bench.log_spi != clean.spi) escaped.push_back("SPI transfers differ from the clean run");

    // maintenance responses, request by request
    int readbacks = 0;
    bool frame_caught = !caught.empty();
    if (bench.log_response.size() != clean.response.size()) escaped.push_back("number of maintenance responses");
    for (size_t i = 0; i < bench.log_response.size() && i < clean.response.size(); ++i) {
        const auto& got = bench.log_response[i];
        const auto& want = clean.response[i];
        if (got == want) continue;
        if (got[0] == 1 && got[1] == 0) {
            caught.push_back("response " + std::to_string(i) + " with a bad checksum");
        } else if (got[0] == 1 && got[2] == 0x02 && want[2] != 0x02) {
            caught.push_back("request " + std::to_string(i) + " refused for its checksum");
            frame_caught = true;
        } else if (response_register && got[0] == 1 && ++readbacks == 1) {
            caught.push_back("one readback value differs (response " + std::to_string(i) + ")");
        } else if (frame_caught && got[0] == 1 && got[2] == want[2]) {
            std::printf("  readback %zu differs after the caught frame or request\n", i);
        }
        else escaped.push_back("maintenance response " + std::to_string(i) + " differs");
    }

    for (const auto& item : caught) std::printf("  caught: %s\n", item.c_str());
    for (const auto& item : escaped) std::printf("  ESCAPED %s\n", item.c_str());
    if (!escaped.empty()) {
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    // Data lines can differ while their valid is low, with no frame changed.
    std::printf(caught.empty() ? "no frame, write or response changed\n1 passed, 0 failed\n"
                               : "caught\n1 passed, 0 failed\n");
    return 0;
}
#endif

void reset_ctrl(Bench& bench) {
    bench.top->board_reset = 1;
    bench.run(20);
    bench.top->board_reset = 0;
    bench.run(reset_settle);
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    plant = std::getenv("CTRL_PLANT") != nullptr;
    Bench bench;
    if (const char* copies = std::getenv("CTRL_SCRAMBLE")) bench.scramble_copies = std::atoi(copies);
#ifdef CTRL_INJECT
    std::printf("scrambling %d copies of %d registers (%d bits each)\n", bench.scramble_copies, scramble_registers,
                scramble_bits);
    bench.single_changes.assign(single_registers + 1, 0);
    bench.single_last.assign(single_registers + 1, 0);
    bench.single_count = std::getenv("CTRL_SINGLE_COUNT") != nullptr;
    if (const char* index = std::getenv("CTRL_SINGLE")) {
        bench.single_index = std::atoi(index);
        if (const char* change = std::getenv("CTRL_SINGLE_CHANGE")) bench.single_at_change = std::strtoull(change, nullptr, 10);
        if (const char* cycle = std::getenv("CTRL_SINGLE_CYCLE")) bench.single_at_cycle = std::strtoull(cycle, nullptr, 10);
        std::printf("flipping %s once\n", single_name(bench.single_index));
    }
    bench.spi_plant = std::getenv("CTRL_SPI_PLANT") != nullptr;
    if (const char* capture = std::getenv("CTRL_SEND_FLIP")) {
        bench.send_flip_at = std::strtoull(capture, nullptr, 10);
        std::printf("flipping a RAM read register at send capture %llu\n",
                    static_cast<unsigned long long>(bench.send_flip_at));
    }
#else
    if (bench.scramble_copies != 0) {
        std::printf("this build has no upset hooks\n0 passed, 1 failed\n");
        return 1;
    }
#endif

    std::printf("== reset and relock at power-up\n");
    reset_ctrl(bench);
    check(!bench.top->trx_tx_en && bench.top->hold, "transmit disabled and demodulators held after reset");
    relock(bench, reset_settle);

    std::printf("== maintenance port\n");
    Response id = bench.read(reg_id);
    check(id.complete && id.status == 0 && id.data == 0x4D444C4B, "read of the ID register");
    Response wrote = bench.write(reg_loopback, 1);
    Response loop = bench.read(reg_loopback);
    check(wrote.status == 0 && loop.status == 0 && loop.data == 1 && bench.top->loopback,
          "write then read of the loopback register");
    Response shortest = bench.read(reg_unit_reset_time);
    bench.write(reg_unit_reset, 0x1000);
    bench.run(100);
    const int default_length = bench.unit_reset_length;
    bench.write(reg_unit_reset_time, 600);
    Response programmed = bench.read(reg_unit_reset_time);
    bench.write(reg_unit_reset, 0xF000);
    bench.run(1000);
    std::printf("  unit resets of %d and %d cycles, bits %05X\n", default_length, bench.unit_reset_length,
                bench.unit_reset_bits);
    check(shortest.data == 16 && default_length == 16 && programmed.data == 600 && bench.unit_reset_length == 600 &&
              bench.unit_reset_bits == 0xF000,
          "unit reset request lasts UNIT_RESET_TIME cycles");
    bench.write(reg_unit_reset_time, 7);
    Response clamped = bench.read(reg_unit_reset_time);
    check(clamped.data == 16, "UNIT_RESET_TIME below 16 reads 16");
    bench.write(reg_tc_half + 2, 1);
    Response half_clamped = bench.read(reg_tc_half + 2);
    check(half_clamped.data == 3, "TC_HALF below 3 reads 3");
    Response far = bench.write(0x1300, 0xCAFEF00D);
    Response back = bench.read(0x1300);
    Response block = bench.read(0x3201);
    check(far.status == 0 && back.data == 0xCAFEF00D && block.data == 0x32, "write and read through the bridges");
    Response bad = bench.request(0x01, reg_id, 0, true);
    check(bad.complete && bad.status == 0x02, "bad checksum refused");
    Response opcode = bench.request(0x07, reg_id, 0);
    check(opcode.complete && opcode.status == 0x03, "unknown opcode refused");
    for (int b = 0; b < 3; ++b) {
        bench.uart_out.push_back(0);
        for (int i = 0; i < 8; ++i) bench.uart_out.push_back((0x02 >> i) & 1);
        bench.uart_out.push_back(1);
    }
    bench.run(3 * 10 * uart_bit_cycles + 9000);
    Response resync = bench.read(reg_id);
    check(resync.complete && resync.status == 0 && resync.data == 0x4D444C4B, "partial request dropped after a gap");
    Response relock_word = bench.read(0x0304);
    Response script = bench.read(0x0400);
    check(relock_word.status == 0 && relock_word.data == 0x0C08 && script.status == 0 && script.data == 0x030001F4,
          "SPI_RELOCK and the first default script word read back");

    // fill the flash page buffer from a flash whose data line idles high
    bench.write(0x0607, 0x1234);
    Response buffer_word = bench.read(0x0607);
    bench.write(0x0501, 0x000100);
    bench.write(0x0500, 1);
    bench.run(17000);
    Response flash_status = bench.read(0x0502);
    Response flash_word = bench.read(0x0607);
    check(buffer_word.data == 0x1234 && flash_status.status == 0 && flash_status.data == 0 && flash_word.data == 0xFFFF,
          "page buffer written and read, then filled by a flash page read");

    std::printf("== command frames\n");
    bench.write(reg_tm_rows, rows);
    bench.send_frame(0, command_frame(0, 5, {{0x1000, 0x11111111}, {0x2700, 0x22222222}}));
    bench.run(3000);
    Response first = bench.read(0x1000);
    Response second = bench.read(0x2700);
    Response counter = bench.read(reg_command_counter);
    check(first.data == 0x11111111 && second.data == 0x22222222, "command frame executed");
    check(counter.data == 0x10005, "command counter and valid flag taken");
    bench.send_frame(1, command_frame(1, 5, {{0x1000, 0x33333333}}));
    bench.run(3000);
    Response again = bench.read(0x1000);
    Response stats = bench.read(reg_command_stats);
    check(again.data == 0x11111111 && stats.data == 0x00010001, "duplicate counter refused on another carrier");
    bench.send_frame(2, command_frame(2, 40000, {{0x1000, 0x44444444}}));
    bench.run(3000);
    Response older = bench.read(0x1000);
    check(older.data == 0x11111111, "counter 40000 refused after counter 5");

    std::printf("== restart with counter 40000\n");
    reset_ctrl(bench);
    relock(bench, reset_settle);
    bench.write(reg_tm_rows, rows);
    Response cleared = bench.read(reg_command_counter);
    check(cleared.data == 0, "valid flag cleared by reset");
    bench.send_frame(3, command_frame(3, 40000, {{0x1000, 0x55555555}}));
    bench.run(3000);
    Response restarted = bench.read(0x1000);
    Response taken = bench.read(reg_command_counter);
    check(restarted.data == 0x55555555 && taken.data == 0x10000 + 40000, "counter 40000 accepted after reset");

    std::printf("== command word flipped after the decoder's CRC check\n");
    Response sent_before = bench.read(reg_tc_sent + 3);
    Response neighbour_before = bench.read(0x1001);
    std::vector<uint16_t> flipped = command_frame(3, 40001, {{0x1000, 0x66666666}});
    flipped[5] ^= 0x0001;
    bench.send_frame(3, flipped);
    bench.run(3000);
    Response untouched = bench.read(0x1000);
    Response neighbour = bench.read(0x1001);
    Response kept = bench.read(reg_command_counter);
    Response sent_after = bench.read(reg_tc_sent + 3);
    check(untouched.data == 0x55555555 && neighbour.data == neighbour_before.data && kept.data == 0x10000 + 40000,
          "flipped command frame not executed");
    check((sent_after.data >> 16) == (sent_before.data >> 16) + 1, "flipped command frame dropped and counted");
    bench.send_frame(3, command_frame(3, 40001, {{0x1000, 0x66666666}}));
    bench.run(3000);
    Response intact = bench.read(0x1000);
    check(intact.data == 0x66666666, "same frame executed when intact");

    std::printf("== write counts that the payload cannot hold\n");
    Response stats_before = bench.read(reg_command_stats);
    bench.send_frame(3, command_frame_raw(3, 40002, 4, 0, {{0x1000, 0x88888888}}));
    bench.run(3000);
    bench.send_frame(3, command_frame_raw(3, 40002, 32, 0, {{0x1000, 0x88888888}}));
    bench.run(3000);
    bench.send_frame(3, command_frame_raw(3, 40002, 1, 1, {{0x1000, 0x88888888}}));
    bench.run(3000);
    Response refused_three = bench.read(0x1000);
    Response stats_refused = bench.read(reg_command_stats);
    check(refused_three.data == 0x66666666 && stats_refused.data == stats_before.data + 0x00030000,
          "4 writes past the payload, 32 writes and a nonzero zero byte refused and counted");
    bench.send_frame(3, command_frame(3, 40002, {{0x1000, 0x99999999}, {0x2600, 0x9999AAAA}, {0x1400, 0x9999BBBB}}));
    bench.run(4000);
    Response filled_first = bench.read(0x1000);
    Response filled_last = bench.read(0x1400);
    Response stats_filled = bench.read(reg_command_stats);
    check(filled_first.data == 0x99999999 && filled_last.data == 0x9999BBBB
              && stats_filled.data == stats_refused.data + 1, "3 writes filling the payload executed");

    std::printf("== command counter wraps from 65535 to 0\n");
    bench.write(reg_command_counter, 0x1FFFF);
    bench.send_frame(3, command_frame(3, 0, {{0x1000, 0x77777777}}));
    bench.run(3000);
    Response wrapped = bench.read(0x1000);
    Response after_wrap = bench.read(reg_command_counter);
    check(wrapped.data == 0x77777777 && after_wrap.data == 0x10000, "counter 0 accepted after 65535");

    std::printf("== telemetry input to modulator\n");
    const modem::Bits payload = pattern_bits(modem::payload_bits(rows), 7);
    modem::Bits stream = payload;
    modem::append(stream, pattern_bits(modem::payload_bits(rows), 9));
    bench.send_tm_bits(stream);
    bench.wait_for([&] { return bench.mod_frames[0].size() >= 2; }, 20000);
    std::vector<uint16_t> expected =
        modem::frame_words(modem::pack_header({0, modem::FrameType::data, 0}), payload);
    if (plant) expected[2] ^= 1;
    check(bench.mod_frames[0].size() >= 1 && bench.mod_frames[0][0] == expected, "first frame on modulator 0");
    if (bench.mod_frames[0].size() >= 2) {
        const modem::WordFrame frame = parse(bench.mod_frames[0][1]);
        check(frame.crc_ok && frame.header == 0x0001, "second frame CRC and sequence count");
    } else check(false, "second frame on modulator 0");
    Response tm_sent = bench.read(reg_tm_sent);
    Response rows_back = bench.read(reg_tm_rows);
    check(tm_sent.data == 2 && rows_back.data == rows, "sent count and row count read back");

    std::printf("== telecommand output\n");
    const modem::Bits tc_payload = pattern_bits(modem::payload_bits(rows), 11);
    std::vector<uint16_t> tc_words = modem::frame_words(modem::pack_header({2, modem::FrameType::data, 3}), tc_payload);
    if (plant) tc_words[3] ^= 0x8000;
    bench.send_frame(2, tc_words);
    bench.wait_for([&] { return bench.tc_bits[2].size() >= tc_payload.size(); }, 20000);
    bench.run(100);
    check(bench.tc_bits[2] == tc_payload, "payload bits on RS422 output 2, MSB first");
    check(!((bench.top->tc_clk >> 2) & 1) && ((bench.top->tc_data >> 2) & 1), "output idle after the frame");
    Response sent = bench.read(reg_tc_sent + 2);
    check((sent.data & 0xFFFF) == 1, "frame counted as sent");

    std::printf("== data clock loss\n");
    bench.write(reg_tc_half + 1, 30);
    bench.tc_bits[1].clear();
    bench.send_frame(1, modem::frame_words(modem::pack_header({1, modem::FrameType::data, 4}), tc_payload));
    bench.wait_for([&] { return bench.tc_bits[1].size() >= 20; }, 20000);
    bench.rx_running = false;
    const uint64_t detect = bench.wait_for([&] { return bench.top->rx_reset_req != 0; }, 60000);
    std::printf("  loss detected after %llu cycles (%.2f us)\n", static_cast<unsigned long long>(detect),
                detect / 60.0);
    check(detect < 300, "loss detected within 5 us");
    bench.run(5);
    check(bench.top->hold && !bench.top->trx_tx_en, "demodulators held and transmit disabled");

    // finish the frame on the line, then stay quiet
    const size_t at_loss = bench.tc_bits[1].size();
    const uint64_t finish = bench.wait_for([&] { return bench.tc_bits[1].size() >= tc_payload.size(); },
                                           60 * (tc_payload.size() - at_loss + 2));
    std::printf("  %zu of %zu bits sent at the loss, frame finished %llu cycles later\n", at_loss, tc_payload.size(),
                static_cast<unsigned long long>(finish));
    check(at_loss < tc_payload.size() && bench.tc_bits[1] == tc_payload, "RS422 frame in progress at the loss sent whole");
    bench.run(60);
    bool quiet = true;
    for (int i = 0; i < 3000; ++i) {
        bench.cycle();
        if (((bench.top->tc_clk >> 1) & 1) || !((bench.top->tc_data >> 1) & 1)) quiet = false;
    }
    check(quiet && bench.tc_bits[1].size() == tc_payload.size(), "RS422 output quiet after that frame");
    Response timed_out = bench.read(0x0101);
    check(timed_out.complete && timed_out.status == 0x01, "bridge access to the stopped domain ends in a bus error");
    bench.rx_running = true;
    relock(bench, 0);
    Response rx_block = bench.read(0x0101);
    check(rx_block.status == 0 && rx_block.data == 0x01, "rx bridge answers after relock");
    Response events = bench.read(reg_clock_events);
    check((events.data & 0xFFFF) == 1, "one loss counted");
    bench.tc_bits[1].clear();
    bench.send_frame(1, modem::frame_words(modem::pack_header({1, modem::FrameType::data, 5}), tc_payload));
    bench.wait_for([&] { return bench.tc_bits[1].size() >= tc_payload.size(); }, 40000);
    check(bench.tc_bits[1] == tc_payload, "RS422 output resumes at the next frame");
    Response status = bench.read(reg_status);
    check((status.data & 0xF) == 0xB, "status shows clock present, running, not held, transmit enabled");

    // A PN check dip of a few cycles stops the outputs only briefly, and the
    // frame on the line must go on whole through it.
    std::printf("== PN check dip in mid-frame\n");
    const modem::Bits dip_payload = pattern_bits(modem::payload_bits(rows), 19);
    bench.tc_bits[1].clear();
    bench.send_frame(1, modem::frame_words(modem::pack_header({1, modem::FrameType::data, 6}), dip_payload));
    bench.wait_for([&] { return bench.tc_bits[1].size() >= 20; }, 20000);
    bench.top->pn_ok = 0;
    bench.run(3);
    bench.top->pn_ok = 1;
    bench.run(20000);
    std::printf("  %zu of %zu bits sent across the dip\n", bench.tc_bits[1].size(), dip_payload.size());
    check(bench.tc_bits[1] == dip_payload, "frame on the line during the dip sent whole");
    bench.tc_bits[1].clear();
    bench.send_frame(1, modem::frame_words(modem::pack_header({1, modem::FrameType::data, 7}), tc_payload));
    bench.wait_for([&] { return bench.tc_bits[1].size() >= tc_payload.size(); }, 40000);
    check(bench.tc_bits[1] == tc_payload, "next frame sent whole after the dip");

    std::printf("== ctrl reset in mid-traffic\n");
    bench.write(reg_tc_half, 30);
    bench.tc_bits[0].clear();
    bench.send_frame(0, modem::frame_words(modem::pack_header({0, modem::FrameType::data, 6}), tc_payload));
    bench.send_tm_bits(pattern_bits(3 * modem::payload_bits(rows), 13));
    bench.wait_for([&] { return bench.tc_bits[0].size() >= 10; }, 20000);
    bench.send_frame(1, command_frame(1, 7, {{0x1100, 0x66666666}}));
    bench.run(6);
    bench.top->board_reset = 1;
    for (auto& queue : bench.fr_queue) queue.clear();
    bench.tm_bits[0].clear();
    for (auto& words : bench.mod_words) words.clear();
    for (auto& frames : bench.mod_frames) frames.clear();
    bool ready_low = true;
    for (int i = 0; i < 20; ++i) {
        bench.cycle();
        if (i >= 2 && bench.top->fr_ready) ready_low = false;
    }
    check(ready_low, "frame inputs not ready during reset");
    bench.send_frame(2, command_frame(2, 9, {{0x1200, 0x77777777}}));
    bench.top->board_reset = 0;
    uint64_t untaken = 0;
    bool idle = true;
    for (int i = 0; i < 400; ++i) {
        const bool taken = bench.fr_queue[2].size() < static_cast<size_t>(modem::frame_word_count(command_rows));
        if (!taken) untaken = i + 1;
        bench.cycle();
        if ((bench.top->tc_clk & 1) || !(bench.top->tc_data & 1)) idle = false;
    }
    std::printf("  first word taken %llu cycles after the reset input fell\n", static_cast<unsigned long long>(untaken));
    check(idle, "RS422 output idle after reset");
    bench.run(3000);
    Response after = bench.read(0x1200);
    Response lost = bench.read(0x1100);
    check(after.data == 0x77777777 && lost.data == 0, "frame offered across the reset release executed, cut frame not");
    relock(bench, 0, false);
    bench.write(reg_tm_rows, rows);
    bench.send_tm_bits(pattern_bits(2 * modem::payload_bits(rows), 15));
    bench.wait_for([&] { return bench.mod_frames[0].size() >= 1; }, 20000);
    if (!bench.mod_frames[0].empty()) {
        const modem::WordFrame frame = parse(bench.mod_frames[0][0]);
        check(frame.crc_ok && frame.header == 0x0000, "telemetry restarts at sequence 0 with a good CRC");
    } else check(false, "telemetry frame after reset");

    std::printf("== full telecommand buffer\n");
    bench.write(reg_tc_half + 3, 30);
    bench.tc_bits[3].clear();
    std::vector<modem::Bits> burst;
    for (int n = 0; n < 5; ++n) {
        burst.push_back(pattern_bits(modem::payload_bits(rows), 20 + n));
        bench.send_frame(3, modem::frame_words(modem::pack_header({3, modem::FrameType::data, unsigned(n)}), burst.back()));
    }
    bench.wait_for([&] { return bench.tc_bits[3].size() >= 4 * burst[0].size(); }, 60000);
    bench.run(2000);
    modem::Bits four;
    for (int n = 0; n < 4; ++n) modem::append(four, burst[n]);
    Response stored = bench.read(reg_tc_stored + 3);
    std::printf("  stored %u, dropped %u\n", stored.data & 0xFFFF, stored.data >> 16);
    check(stored.data == 0x00010004 && bench.tc_bits[3] == four, "four frames stored and sent in order, fifth dropped");

    std::printf("== telemetry routing\n");
    bench.write(reg_tm_route, 0xD);
    bench.tm_period = 6;
    for (auto& frames : bench.mod_frames) frames.clear();
    bench.send_tm_bits(pattern_bits(2 * modem::payload_bits(rows), 17));
    bench.wait_for([&] { return bench.mod_frames[1].size() >= 1; }, 20000);
    check(bench.mod_frames[1].size() == 1 && bench.mod_frames[0].empty() &&
              parse(bench.mod_frames[1][0]).crc_ok,
          "input 0 at 10 MHz routed to modulator 1");

    std::printf("== route change while a sender waits\n");
    bench.write(reg_tm_route, 0xC);
    bench.top->mod_free = 0x4000;
    bench.run(200);
    for (auto& frames : bench.mod_frames) frames.clear();
    const modem::Bits held = pattern_bits(modem::payload_bits(rows), 31);
    bench.send_tm_bits(held);
    bench.run(2000);
    bench.write(reg_tm_route, 0xD);
    bench.run(3000);
    const bool waited = bench.mod_frames[0].empty() && bench.mod_frames[1].empty();
    bench.top->mod_free = 0x4040;
    bench.wait_for([&] { return !bench.mod_frames[0].empty(); }, 5000);
    bench.run(500);
    check(waited && bench.mod_frames[0].size() == 1 && bench.mod_frames[1].empty() &&
              parse(bench.mod_frames[0][0]).crc_ok && parse(bench.mod_frames[0][0]).payload == held,
          "frame held by modulator 0's sender stays there after the route moves");
    bench.send_tm_bits(pattern_bits(modem::payload_bits(rows), 33));
    bench.wait_for([&] { return !bench.mod_frames[1].empty(); }, 5000);
    check(bench.mod_frames[1].size() == 1 && bench.mod_frames[0].size() == 1 && parse(bench.mod_frames[1][0]).crc_ok,
          "next frame follows the new route");

    std::printf("== modulator FIFO reset in mid-frame\n");
    for (auto& frames : bench.mod_frames) frames.clear();
    bench.send_tm_bits(pattern_bits(modem::payload_bits(rows), 35));
    bench.wait_for([&] { return bench.mod_words[1].size() >= 3; }, 5000);
    bench.top->mod_ready = 1;
    bench.mod_words[1].clear();
    bench.run(20);
    bench.top->mod_ready = 3;
    bench.run(500);
    const bool dropped = bench.mod_frames[1].empty() && bench.mod_words[1].empty();
    const modem::Bits after_flush = pattern_bits(modem::payload_bits(rows), 37);
    bench.send_tm_bits(after_flush);
    bench.wait_for([&] { return !bench.mod_frames[1].empty(); }, 5000);
    check(dropped && bench.mod_frames[1].size() == 1 && parse(bench.mod_frames[1][0]).crc_ok &&
              parse(bench.mod_frames[1][0]).payload == after_flush,
          "frame cut by a FIFO reset dropped, next frame whole");

    // Start the inputs one to three cycles apart, so that their edges fall
    // in every cycle of the framer's visit period.
    std::printf("== four telemetry inputs at 10 MHz together\n");
    bench.write(reg_tm_route, 0xC);
    bench.run(200);
    for (auto& frames : bench.mod_frames) frames.clear();
    modem::Bits together[4];
    for (int i = 0; i < 4; ++i) {
        together[i] = pattern_bits(2 * modem::payload_bits(rows), 41 + i);
        bench.send_tm_bits(together[i], i);
        bench.run(1);
    }
    bench.wait_for([&] { return bench.mod_frames[0].size() >= 4 && bench.mod_frames[1].size() >= 4; }, 40000);
    bench.run(2000);
    int matched = 0;
    int frames_seen = 0;
    for (int m = 0; m < 2; ++m) {
        for (const auto& words : bench.mod_frames[m]) {
            const auto frame = parse(words);
            const unsigned input = (frame.header >> 14) & 3u;
            ++frames_seen;
            if (frame.crc_ok && input / 2 == static_cast<unsigned>(m)) {
                const size_t length = frame.payload.size();
                const modem::Bits first(together[input].begin(), together[input].begin() + length);
                const modem::Bits second(together[input].begin() + length, together[input].end());
                if (frame.payload == first || frame.payload == second) ++matched;
            }
        }
    }
    std::printf("  %d frames on the modulators, %d with a good CRC and the payload sent\n", frames_seen, matched);
    check(frames_seen == 8 && matched == 8, "two frames per input with good CRCs and their own payloads");
    for (int i = 0; i < 4; ++i) bench.tm_bits[i].clear();
    bench.run(200);

    // The ECC counts differ between clean and upset runs, so they are read
    // after the trace ends. Wait one sweep of the shared frame RAM scrubber
    // (20,480 cycles) first, so that no flip is corrected between the reads.
    bench.tracing = false;
    bench.run(21000);
    Response corrected = bench.read(0x000A);
    Response uncorrectable = bench.read(0x000B);
    Response bank = bench.read(reg_count_ecc);
    uint32_t buffer_sum = 0;
    for (uint16_t b = 0; b < 8; ++b) buffer_sum += bench.read(reg_ecc + b).data & 0xFFFF;
    buffer_sum += bench.read(0x0305).data & 0xFFFF;
    std::printf("  %d RAM flip rounds, ECC counts since the last reset: %u corrected, %u uncorrectable, "
                "count bank %u and %u\n", bench.ram_flips, corrected.data, uncorrectable.data, bank.data & 0xFFFF,
                bank.data >> 16);
    check(buffer_sum + (bank.data & 0xFFFF) == corrected.data,
          "buffer, script RAM and count bank ECC counts add up to the summary");
    std::printf("  %d SPI transfers, %d cut\n", bench.spi_frames, bench.spi_cut);
    check(bench.spi_frames >= 6 && bench.spi_cut == 0,
          "initialization and relock transfers sent whole (two after each reset, two at each relock)");
    if (bench.scramble_copies == 1) {
        check(corrected.data > 0 && uncorrectable.data == 0 && (bank.data & 0xFFFF) > 0 && (bank.data >> 16) == 0,
              "flipped RAM words corrected by the scrubbers and the count bank sweep");
    } else if (bench.scramble_copies == 0) {
        check(corrected.data == 0 && uncorrectable.data == 0 && bank.data == 0, "no ECC errors in a clean run");
    }

    // Registers no other step reads, and an address without a register in two blocks
    std::printf("== registers read back\n");
    const Response version = bench.read(0x0001);
    const Response monitor = bench.read(0x0006);
    const Response route = bench.read(reg_tm_route);
    const Response rows_spare = bench.read(reg_tm_rows + 2);
    const Response half = bench.read(reg_tc_half + 3);
    const Response flash_page = bench.read(0x0501);
    const Response flash_ecc = bench.read(0x0505);
    const Response flash_spare = bench.read(0x0506);
    std::printf("  version %08X, clock monitor %08X, route %X, half period %u, flash address %06X, flash ECC %08X, "
                "spare words %X and %X\n", version.data, monitor.data, route.data, half.data, flash_page.data,
                flash_ecc.data, rows_spare.data, flash_spare.data);
    bool answered = true;
    for (const Response& response : {version, monitor, route, rows_spare, half, flash_page, flash_ecc, flash_spare})
        answered = answered && response.complete && response.status == 0;
    // The planted fault expects the next version
    const uint32_t version_expected = std::getenv("CTRL_READ_PLANT") ? 0x00010001 : 0x00010000;
    check(answered && version.data == version_expected && route.data < 16 && half.data < 0x10000 &&
              (flash_page.data & 0xFF0000FF) == 0,
          "version, clock monitor, route, half period, flash address and flash ECC registers read");
    check(rows_spare.data == 0 && flash_spare.data == 0, "addresses without a register read zero");

    std::printf("ran %llu ctrl cycles, %d scrambles\n", static_cast<unsigned long long>(bench.cycles), bench.scrambles);
    std::printf("output trace %016llx\n", static_cast<unsigned long long>(bench.trace));
#ifdef CTRL_INJECT
    if (const char* path = std::getenv("CTRL_LOG")) write_log(bench, path);
    if (bench.send_flip_at > 0) {
        const char* clean = std::getenv("CTRL_CLEAN");
        if (!clean || !bench.send_flipped) {
            std::printf("no clean log given or no capture flipped\n0 passed, 1 failed\n");
            return 1;
        }
        std::printf("flipped the read register of RAM %d at send capture %llu, cycle %llu\n", bench.send_flip_channel,
                    static_cast<unsigned long long>(bench.send_flip_at),
                    static_cast<unsigned long long>(bench.single_flip_cycle));
        return judge_flip(bench, read_log(clean), false);
    }
    if (bench.spi_plant) {
        const char* clean = std::getenv("CTRL_CLEAN");
        if (!clean) {
            std::printf("no clean log given\n0 passed, 1 failed\n");
            return 1;
        }
        return judge_flip(bench, read_log(clean), false);
    }
    if (bench.single_index >= 0) {
        const char* clean = std::getenv("CTRL_CLEAN");
        if (!clean) {
            std::printf("no clean log given\n0 passed, 1 failed\n");
            return 1;
        }
        const std::string name = single_name(bench.single_index);
        const bool response_register = name.find("u_maint.status") != std::string::npos ||
                                       name.find("u_maint.response") != std::string::npos ||
                                       name.find("u_bridge.u_target") != std::string::npos ||
                                       name.find("u_bridge.read_target") != std::string::npos;
        return judge_flip(bench, read_log(clean), response_register);
    }
#endif
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
