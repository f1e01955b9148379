// Shared scrubber on four ECC RAMs
#include <cstdio>
#include <cstring>
#include <random>

#include "Vecc_ram_shared_tb.h"
#include "bench_coverage.hpp"
#include "Vecc_ram_shared_tb___024root.h"
#include "modem/secded.hpp"

namespace {

// built once per storage pipeline, see mk/common.mk
#ifndef ECC_PIPELINE
#define ECC_PIPELINE 0
#endif
#ifndef ECC_INTERVAL
#define ECC_INTERVAL 4
#endif

constexpr int rams = 4;
constexpr int depth = 64;
constexpr int interval = ECC_INTERVAL;
constexpr int latency = 2 + ECC_PIPELINE;
constexpr int steps = interval > latency + 3 ? interval : latency + 3;
constexpr int round_cycles = rams * depth * steps;
constexpr int state_bits = 2 + (steps > 4 ? 3 : 2) + 8;
constexpr uint32_t data_mask = 0xffff;
constexpr int code_bits = 22;

Vecc_ram_shared_tb* dut;
modem::Secded code(16);
uint32_t expected[rams][depth];
std::mt19937 random_bits(7);
int passed = 0, failed = 0;
long cycles = 0;

void tick() {
    dut->clk = 0;
    dut->eval();
    dut->clk = 1;
    dut->eval();
    ++cycles;
}

void expect(bool condition, const char* what) {
    if (condition) {
        ++passed;
        std::printf("  ok: %s\n", what);
    } else {
        ++failed;
        std::printf("FAIL %s\n", what);
    }
}

// fields of the packed port arrays
template <typename T>
void set_field(T& word, int index, int width, uint64_t value) {
    const uint64_t mask = ((uint64_t(1) << width) - 1) << (index * width);
    word = static_cast<T>((uint64_t(word) & ~mask) | ((value << (index * width)) & mask));
}

template <typename T>
uint32_t field(const T& word, int index, int width) {
    return static_cast<uint32_t>((uint64_t(word) >> (index * width)) & ((uint64_t(1) << width) - 1));
}

uint32_t& stored(int ram, int addr) {
    auto* root = dut->rootp;
    switch (ram) {
        case 0: return root->ecc_ram_shared_tb__DOT__g_ram__BRA__0__KET____DOT__memory__DOT__ram__DOT__mem[addr];
        case 1: return root->ecc_ram_shared_tb__DOT__g_ram__BRA__1__KET____DOT__memory__DOT__ram__DOT__mem[addr];
        case 2: return root->ecc_ram_shared_tb__DOT__g_ram__BRA__2__KET____DOT__memory__DOT__ram__DOT__mem[addr];
        default: return root->ecc_ram_shared_tb__DOT__g_ram__BRA__3__KET____DOT__memory__DOT__ram__DOT__mem[addr];
    }
}

// registered port samples of one copy, in declaration order
uint8_t& port_sample(int copy, int which) {
    auto* root = dut->rootp;
    switch (which + 6 * copy) {
        case 0: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy0__DOT__a_match;
        case 1: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy0__DOT__b_match;
        case 2: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy0__DOT__a_write_q;
        case 3: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy0__DOT__a_touch_q;
        case 4: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy0__DOT__b_write_q;
        case 5: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy0__DOT__b_touch_q;
        case 6: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy1__DOT__a_match;
        case 7: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy1__DOT__b_match;
        case 8: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy1__DOT__a_write_q;
        case 9: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy1__DOT__a_touch_q;
        case 10: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy1__DOT__b_write_q;
        case 11: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy1__DOT__b_touch_q;
        case 12: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy2__DOT__a_match;
        case 13: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy2__DOT__b_match;
        case 14: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy2__DOT__a_write_q;
        case 15: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy2__DOT__a_touch_q;
        case 16: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy2__DOT__b_write_q;
        default: return root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy2__DOT__b_touch_q;
    }
}

uint16_t& scrub_copy(int copy) {
    auto* root = dut->rootp;
    return copy == 0 ? root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy0__DOT__state
         : copy == 1 ? root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy1__DOT__state
                     : root->ecc_ram_shared_tb__DOT__scrub__DOT__tmr_copy2__DOT__state;
}

void idle() {
    dut->a_en = 0;
    dut->a_we = 0;
    dut->b_en = 0;
    dut->b_we = 0;
}

void write_a(int ram, int addr, uint32_t data) {
    set_field(dut->a_en, ram, 1, 1);
    set_field(dut->a_we, ram, 1, 1);
    set_field(dut->a_addr, ram, 6, addr);
    set_field(dut->a_wdata, ram, 16, data);
    expected[ram][addr] = data;
}

void write_b(int ram, int addr, uint32_t data) {
    set_field(dut->b_en, ram, 1, 1);
    set_field(dut->b_we, ram, 1, 1);
    set_field(dut->b_addr, ram, 6, addr);
    set_field(dut->b_wdata, ram, 16, data);
    expected[ram][addr] = data;
}

void read_a(int ram, int addr) {
    set_field(dut->a_en, ram, 1, 1);
    set_field(dut->a_we, ram, 1, 0);
    set_field(dut->a_addr, ram, 6, addr);
}

bool clean(int ram, int addr) { return stored(ram, addr) == code.encode(expected[ram][addr]); }

int clean_words() {
    int count = 0;
    for (int ram = 0; ram < rams; ++ram)
        for (int addr = 0; addr < depth; ++addr) count += clean(ram, addr);
    return count;
}

uint32_t flip_bit() { return uint32_t(1) << (random_bits() % code_bits); }

void run_to_scrub_read(int ram, int addr) {
    for (int i = 0; i < 4 * round_cycles && !(dut->scrub_read && dut->scrub_ram == ram && dut->scrub_addr == addr); ++i)
        tick();
}

}  // namespace

int main(int argc, char** argv) {
    const bool plant = argc > 1 && std::strcmp(argv[1], "--plant") == 0;
    dut = new Vecc_ram_shared_tb;

    // reset
    idle();
    dut->rst_tmr = 7;
    dut->rst = 1;
    for (int i = 0; i < 4; ++i) tick();
    dut->rst_tmr = 0;
    dut->rst = 0;

    // fill all four RAMs at once and read back
    std::printf("fill and read\n");
    for (int addr = 0; addr < depth; ++addr) {
        for (int ram = 0; ram < rams; ++ram) write_a(ram, addr, random_bits() & data_mask);
        tick();
    }
    idle();
    int good_reads = 0;
    for (int addr = 0; addr < depth + latency - 1; ++addr) {
        idle();
        if (addr < depth)
            for (int ram = 0; ram < rams; ++ram) read_a(ram, addr);
        tick();
        const int back = addr - (latency - 1);
        for (int ram = 0; back >= 0 && ram < rams; ++ram)
            if (field(dut->a_rvalid, ram, 1) && field(dut->a_rdata, ram, 16) == expected[ram][back]) ++good_reads;
    }
    idle();
    expect(good_reads == rams * depth && clean_words() == rams * depth, "every word of every RAM reads back clean");

    // each RAM visited once per round_cycles with port B idle
    std::printf("sweep period\n");
    long visits[rams][2];
    for (auto& visit : visits) visit[0] = visit[1] = -1;
    for (int i = 0; i < 3 * round_cycles; ++i) {
        tick();
        if (dut->scrub_read && dut->scrub_addr == 0) {
            long* visit = visits[dut->scrub_ram];
            if (visit[1] < 0) (visit[0] < 0 ? visit[0] : visit[1]) = cycles;
        }
    }
    int periods_right = 0;
    for (int ram = 0; ram < rams; ++ram) {
        std::printf("  RAM %d: %ld cycles between visits of word 0\n", ram, visits[ram][1] - visits[ram][0]);
        periods_right += visits[ram][1] - visits[ram][0] == round_cycles;
    }
    expect(periods_right == rams, "every RAM swept once per round of four RAMs");

    // planted single errors in every RAM
    std::printf("single errors\n");
    int planted[rams] = {}, before[rams];
    for (int ram = 0; ram < rams; ++ram) {
        before[ram] = field(dut->corrected_count, ram, 16);
        for (int addr = 1 + ram; addr < depth; addr += 5) {
            stored(ram, addr) ^= flip_bit();
            ++planted[ram];
        }
    }
    for (int i = 0; i < round_cycles + 8; ++i) tick();
    int counts_right = 0;
    for (int ram = 0; ram < rams; ++ram) {
        const int corrected = int(field(dut->corrected_count, ram, 16)) - before[ram];
        std::printf("  RAM %d: %d planted, %d corrected\n", ram, planted[ram], corrected);
        counts_right += corrected == planted[ram];
    }
    expect(clean_words() == rams * depth && counts_right == rams,
           "every planted error corrected and counted by its own RAM within one round");

    // planted double error stays and is counted
    std::printf("double errors\n");
    const int uncorrectable_before = field(dut->uncorrectable_count, 2, 16);
    const uint32_t bad = stored(2, 7) ^ 0x3;
    stored(2, 7) = bad;
    for (int i = 0; i < round_cycles + 8; ++i) tick();
    expect(stored(2, 7) == bad && field(dut->uncorrectable_count, 2, 16) - uncorrectable_before == 1 &&
               field(dut->uncorrectable_count, 0, 16) + field(dut->uncorrectable_count, 1, 16) +
                       field(dut->uncorrectable_count, 3, 16) == 0,
           "double error counted by its RAM, not rewritten");
    write_a(2, 7, expected[2][7]);
    tick();
    idle();

    // A functional write between the scrub read and its write-back, on
    // either port of every RAM, at every step of the visit.
    std::printf("collisions\n");
    int survived = 0, trials = 0;
    for (int ram = 0; ram < rams; ++ram) {
        for (int port = 0; port < 2; ++port) {
            for (int offset = 0; offset < latency + 4; ++offset) {
                for (int addr = 5 + offset + ram; addr < depth; addr += 17) {
                    stored(ram, addr) ^= flip_bit();
                    run_to_scrub_read(ram, addr);
                    for (int i = 0; i < offset; ++i) tick();
                    const uint32_t fresh = random_bits() & data_mask;
                    if (plant && ram == 2 && port == 0 && offset == latency) {
                        expected[ram][addr] = fresh;
                        stored(ram, addr) = code.encode(fresh);
                    } else if (port == 0) {
                        write_a(ram, addr, fresh);
                    } else {
                        write_b(ram, addr, fresh);
                    }
                    tick();
                    idle();
                    for (int i = 0; i < 2 * steps; ++i) tick();
                    ++trials;
                    if (clean(ram, addr)) ++survived;
                    else std::printf("  RAM %d port %c offset %d address %d: write lost\n", ram, 'a' + port, offset, addr);
                }
            }
        }
    }
    std::printf("  %d of %d functional writes survived\n", survived, trials);
    expect(survived == trials, "functional write wins every collision on every RAM");

    // Writes to the same word of the other RAMs are no collision, so the
    // scrubbed RAM's word is still rewritten.
    std::printf("writes to the other RAMs\n");
    int rewritten = 0, tries = 0;
    for (int ram = 0; ram < rams; ++ram) {
        for (int offset = 0; offset < latency + 2; ++offset) {
            const int addr = 9 + 3 * offset + ram;
            stored(ram, addr) ^= flip_bit();
            run_to_scrub_read(ram, addr);
            for (int i = 0; i < offset; ++i) tick();
            for (int other = 0; other < rams; ++other) {
                if (other == ram) continue;
                if ((other + offset) % 2) write_a(other, addr, random_bits() & data_mask);
                else write_b(other, addr, random_bits() & data_mask);
            }
            tick();
            idle();
            for (int i = 0; i < 2 * steps; ++i) tick();
            ++tries;
            if (clean(ram, addr) && clean_words() == rams * depth) ++rewritten;
            else std::printf("  RAM %d offset %d address %d: not rewritten\n", ram, offset, addr);
        }
    }
    std::printf("  %d of %d words rewritten beside writes to the other RAMs\n", rewritten, tries);
    expect(rewritten == tries, "write-back not cancelled by writes to another RAM");

    // a read on the write-back cycle makes the scrubber visit the word again
    std::printf("blocked write-backs\n");
    int revisited = 0, blocked = 0;
    for (int ram = 0; ram < rams; ++ram) {
        for (int port = 0; port < 3; ++port) {
            for (int addr = 11 + port + ram; addr < depth; addr += 23) {
                stored(ram, addr) ^= flip_bit();
                run_to_scrub_read(ram, addr);
                for (int i = 0; i < latency + 1; ++i) tick();
                if (port != 1) {
                    read_a(ram, port == 0 ? addr : (addr + 1) % depth);
                } else {
                    set_field(dut->b_en, ram, 1, 1);
                    set_field(dut->b_addr, ram, 6, (addr + 1) % depth);
                }
                tick();
                idle();
                const bool held = !clean(ram, addr);
                ++blocked;
                for (int i = 0; i < 2 * steps; ++i) tick();
                if (held && clean(ram, addr)) ++revisited;
                else std::printf("  RAM %d case %d address %d: %s\n", ram, port, addr,
                                 held ? "not visited again" : "not blocked");
            }
        }
    }
    std::printf("  %d of %d blocked words rewritten on the next visit\n", revisited, blocked);
    expect(revisited == blocked, "blocked write-back retried at once on every RAM");

    // traffic on all ports, errors and flips in the scrub state
    std::printf("traffic on all ports\n");
    int bad_reads = 0, reads = 0, flips = 0, sample_flips = 0;
    int pending_a[rams][3], pending_b[rams][3];
    for (int ram = 0; ram < rams; ++ram)
        for (int k = 0; k < 3; ++k) pending_a[ram][k] = pending_b[ram][k] = -1;
    for (long i = 0; i < 12 * round_cycles; ++i) {
        idle();
        for (int ram = 0; ram < rams; ++ram) {
            bool a_on = false, a_write = false;
            int a_at = 0;
            if (random_bits() % 2) {
                a_on = true;
                a_at = random_bits() % depth;
                a_write = random_bits() % 4 == 0;
                if (a_write) write_a(ram, a_at, random_bits() & data_mask);
                else read_a(ram, a_at);
            }
            // A port B write stays off the word that port A reads or writes,
            // since a true dual-port RAM leaves that collision undefined.
            bool b_on = false, b_write = false;
            int b_at = 0;
            if (random_bits() % 4 == 0) {
                b_at = random_bits() % depth;
                b_write = random_bits() % 4 == 0;
                b_on = !(a_on && a_at == b_at && (a_write || b_write));
                if (b_on && b_write) write_b(ram, b_at, random_bits() & data_mask);
                else if (b_on) {
                    set_field(dut->b_en, ram, 1, 1);
                    set_field(dut->b_addr, ram, 6, b_at);
                }
            }
            // Reads return after the latency. A write to the same word after
            // the read was issued does not change the value it returns.
            pending_a[ram][2] = pending_a[ram][1];
            pending_a[ram][1] = pending_a[ram][0];
            pending_a[ram][0] = a_on && !a_write ? int(expected[ram][a_at]) : -1;
            pending_b[ram][2] = pending_b[ram][1];
            pending_b[ram][1] = pending_b[ram][0];
            pending_b[ram][0] = b_on && !b_write ? int(expected[ram][b_at]) : -1;
        }
        // plant at most one error per word
        if (i % 97 == 0) {
            const int ram = random_bits() % rams, addr = random_bits() % depth;
            if (clean(ram, addr)) stored(ram, addr) ^= flip_bit();
        }
        if (i % 89 == 0) {
            scrub_copy(random_bits() % 3) ^= 1u << (random_bits() % state_bits);
            ++flips;
        }
        if (i % 83 == 0) {
            const int which = random_bits() % 6;
            port_sample(random_bits() % 3, which) ^= uint8_t(1u << (random_bits() % (which < 2 ? 4 : 1)));
            ++sample_flips;
        }
        tick();
        const int due = latency - 1;
        for (int ram = 0; ram < rams; ++ram) {
            if (pending_a[ram][due] >= 0) {
                ++reads;
                if (!field(dut->a_rvalid, ram, 1) || field(dut->a_rdata, ram, 16) != uint32_t(pending_a[ram][due])) {
                    ++bad_reads;
                    std::printf("  cycle %ld: RAM %d port a read %x, expected %x\n", cycles, ram,
                                field(dut->a_rdata, ram, 16), pending_a[ram][due]);
                }
            }
            if (pending_b[ram][due] >= 0) {
                ++reads;
                if (!field(dut->b_rvalid, ram, 1) || field(dut->b_rdata, ram, 16) != uint32_t(pending_b[ram][due])) {
                    ++bad_reads;
                    std::printf("  cycle %ld: RAM %d port b read %x, expected %x\n", cycles, ram,
                                field(dut->b_rdata, ram, 16), pending_b[ram][due]);
                }
            }
        }
    }
    idle();
    for (int i = 0; i < 2 * round_cycles; ++i) tick();
    std::printf("  %d reads, %d wrong, %d scrub-state flips, %d port-sample flips, %d of %d clean words\n", reads,
                bad_reads, flips, sample_flips, clean_words(), rams * depth);
    expect(bad_reads == 0, "reads under traffic return the written data");
    expect(clean_words() == rams * depth, "every RAM clean after traffic and errors");

    std::printf("%d passed, %d failed\n", passed, failed);
    bench_coverage::save(dut->contextp());
    delete dut;
    return failed ? 1 : 0;
}
