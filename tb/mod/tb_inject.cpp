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

#define STAGED(path)                                                          \
    {                                                                         \
        &root->modulator__DOT__##path##__DOT__tmr_copy0__DOT__staged,         \
            &root->modulator__DOT__##path##__DOT__tmr_copy1__DOT__staged,     \
            &root->modulator__DOT__##path##__DOT__tmr_copy2__DOT__staged      \
    }

std::vector<Field> fields(Vmodulator___024root* root) {
    return {
        {"mode", 6, COPIES(mode_reg__DOT__value)},
        {"rows", 6, COPIES(rows_reg__DOT__value)},
        {"frequency", 32, COPIES(frequency_reg__DOT__value)},
        {"gain", 16, COPIES(gain_reg__DOT__value)},
        {"code", 32, COPIES(code_reg__DOT__value)},
        {"frequency staged", 32, STAGED(frequency_reg__DOT__value)},
        {"gain staged", 16, STAGED(gain_reg__DOT__value)},
        {"code staged", 32, STAGED(code_reg__DOT__value)},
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
    const bool plant_hang = plant_env && plant_env[0] == '2';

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
        if (plant_hang) break;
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
    const int ram_runs = plant ? 1 : (plant_hang ? 0 : 60);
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

    // One flip in each position held once may spoil the frame in flight, but
    // the unit must go on building frames. The planted fault clears the
    // sender step in all three copies, which no single upset can do, and
    // stops the sender.
    Case longer = test;
    longer.samples = test.samples * 3;
    Bench golden(longer, false, 700);
    golden.run(longer.samples);
    auto frames_of = [](Bench& bench) {
        const uint32_t value = bench.read(mod_reg_frames);
        return static_cast<int>((value & 0xFFFFu) + (value >> 16));
    };
    const int golden_frames = frames_of(golden);
    std::printf("  %d frames built without an upset\n", golden_frames);
    const int position_bits = plant ? 0 : (plant_hang ? 1 : 31);
    for (int bit = 0; bit < position_bits; ++bit) {
        const uint64_t when = 2000 + rng() % (longer.samples * 4);
        Bench bench(longer, false, 1000 + static_cast<uint32_t>(bit));
        bench.before_edge = [&, bit, when](uint64_t cycle, Vmodulator& dut) {
            if (cycle != when) return;
            auto* root = dut.rootp;
            if (!plant_hang) {
                root->modulator__DOT__frames__DOT__position ^= 1u << bit;
                return;
            }
            const QData step = QData(0xF) << 14;
            root->modulator__DOT__frames__DOT__tmr_copy0__DOT__state &= ~step;
            root->modulator__DOT__frames__DOT__tmr_copy1__DOT__state &= ~step;
            root->modulator__DOT__frames__DOT__tmr_copy2__DOT__state &= ~step;
        };
        bench.run(longer.samples);
        const int built = frames_of(bench);
        ++runs;
        if (built >= golden_frames - 3) ++passed;
        else {
            ++failed;
            std::printf("FAIL position bit %d at cycle %llu: %d frames built against %d\n", bit,
                        static_cast<unsigned long long>(when), built, golden_frames);
        }
        std::fflush(stdout);
    }
    std::printf("  %d position flips done\n", position_bits);

    std::printf("%d flips, one at a time, output compared with the model or, for the positions, frames counted\n",
                runs);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
