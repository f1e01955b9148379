// Modulator upset test
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "Vmodulator___024root.h"
#include "mod_bench.hpp"

using namespace modem;
using namespace mod_tb;

namespace {

// One triplicated register: its three copies inside the model
struct Field {
    std::string name;
    int width;
    void* copies[3];
};

void flip(void* state, int width, int bit) {
    if (width <= 8) *static_cast<CData*>(state) ^= static_cast<CData>(1u << bit);
    else if (width <= 16) *static_cast<SData*>(state) ^= static_cast<SData>(1u << bit);
    else if (width <= 32) *static_cast<IData*>(state) ^= 1u << bit;
    else *static_cast<QData*>(state) ^= uint64_t(1) << bit;
}

#define COPIES(path)                                                          \
    {                                                                         \
        &root->modulator__DOT__##path##__DOT__tmr_copy0__DOT__state,          \
            &root->modulator__DOT__##path##__DOT__tmr_copy1__DOT__state,      \
            &root->modulator__DOT__##path##__DOT__tmr_copy2__DOT__state       \
    }

std::vector<Field> fields(Vmodulator___024root* root) {
    return {
        {"mode", 6, COPIES(mode_reg__DOT__value)},
        {"rows", 6, COPIES(rows_reg__DOT__value)},
        {"frequency", 32, COPIES(frequency_reg__DOT__value)},
        {"gain", 16, COPIES(gain_reg__DOT__value)},
        {"code", 32, COPIES(code_reg__DOT__value)},
        {"code_length", 6, COPIES(length_reg__DOT__value)},
        {"control", 1, COPIES(control)},
        {"frames", 38, COPIES(frames)},
    };
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const char* plant_env = std::getenv("MOD_PLANT");
    const bool plant = plant_env && plant_env[0] == '1';

    // short frames at full rate, input and fill frames both in flight
    Case test;
    test.name = "upset";
    test.config.rows = 4;
    test.config.frequency = mod_frequency_word(3e6);
    test.frames = 2;
    test.samples = (mod_idle_symbols + 3 * frame_symbols(4, 2)) * 16;
    test.ready_rate = 0.9;
    test.stall_rate = 0.1;

    // The planted fault flips the same bit in two copies, which the vote
    // cannot mask, on a register that always reaches the output, and two
    // bits of every interleaver word, which SECDED cannot correct.
    int passed = 0, failed = 0, runs = 0;
    std::mt19937 rng(5);
    Vmodulator probe;
    const std::vector<Field> list = fields(probe.rootp);
    for (const Field& field : list) {
        for (int bit = 0; bit < field.width; ++bit) {
            for (int copy = 0; copy < 3; ++copy) {
                if (plant && (field.name != "frequency" || bit != 24 || copy != 0)) continue;
                const uint64_t when = 500 + rng() % (test.samples * 3);
                Bench bench(test, false, 300 + static_cast<uint32_t>(runs));
                const size_t index = &field - list.data();
                bench.before_edge = [&, index, bit, copy, when](uint64_t cycle, Vmodulator& dut) {
                    if (cycle != when) return;
                    const Field& target = fields(dut.rootp)[index];
                    flip(target.copies[copy], target.width, bit);
                    if (plant) flip(target.copies[(copy + 1) % 3], target.width, bit);
                };
                const bool ok = bench.run(test.samples);
                ++runs;
                if (ok) ++passed;
                else {
                    ++failed;
                    std::printf("FAIL %s bit %d copy %d at cycle %llu: %d mismatches\n", field.name.c_str(), bit, copy,
                                static_cast<unsigned long long>(when), bench.mismatches());
                }
                if (runs % 60 == 0) std::printf("  %d flips done\n", runs);
                std::fflush(stdout);
            }
        }
    }
    // single-bit errors in interleaver words that hold the frames in flight
    const int ram_runs = plant ? 1 : 60;
    for (int n = 0; n < ram_runs; ++n) {
        const uint64_t when = 500 + rng() % (test.samples * 3);
        const unsigned address = ((rng() & 1u) << 8) | ((rng() % 4) << 2) | (rng() % 3);
        const int bit = static_cast<int>(rng() % 18);
        Bench bench(test, false, 900 + static_cast<uint32_t>(n));
        bench.before_edge = [&, address, bit, when](uint64_t cycle, Vmodulator& dut) {
            if (cycle != when) return;
            auto& words = dut.rootp->modulator__DOT__frames__DOT__interleaver__DOT__ram__DOT__mem;
            if (!plant) {
                words[address] ^= 1u << bit;
                return;
            }
            for (unsigned word = 0; word < 512; ++word) words[word] ^= 3u;
        };
        const bool ok = bench.run(test.samples);
        ++runs;
        if (ok) ++passed;
        else {
            ++failed;
            std::printf("FAIL interleaver word %u bit %d at cycle %llu: %d mismatches\n", address, bit,
                        static_cast<unsigned long long>(when), bench.mismatches());
        }
        std::fflush(stdout);
    }
    std::printf("  %d interleaver word errors done\n", ram_runs);

    std::printf("%d flips, one at a time, output compared with the model\n", runs);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
