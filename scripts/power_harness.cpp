#include <cmath>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string found = context.commandArgsPlusMatch((name + "=").c_str());
    return found.empty() ? found : found.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vbench>(context.get());

    const std::string vcd = plusarg(*context, "power_vcd");
    if (vcd.empty()) {
        std::fprintf(stderr, "power_harness: +power_vcd=FILE is missing\n");
        return 2;
    }

    // WINDOW
    // Either the dump covers a window, or it covers the whole run less a cut
    // window, with the times after the cut moved back by its length. Every
    // end must fall on an event (a clk_core edge). A dump opens with the
    // values at its start, which count as no transition.
    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
    auto time_of = [&](const char* name, uint64_t otherwise) {
        const std::string text = plusarg(*context, name);
        return text.empty() ? otherwise : static_cast<uint64_t>(std::llround(std::stod(text) * units_per_ns));
    };
    const uint64_t from = time_of("power_from_ns", 0);
    const uint64_t to = time_of("power_to_ns", UINT64_MAX);
    const uint64_t cut_from = time_of("power_cut_from_ns", UINT64_MAX);
    const uint64_t cut_to = time_of("power_cut_to_ns", UINT64_MAX);
    const bool cuts = cut_from != UINT64_MAX;
    if ((cut_to == UINT64_MAX) == cuts || (cuts && (from != 0 || to != UINT64_MAX)) || from >= to) {
        std::fprintf(stderr, "power_harness: give a window, or both ends of a cut, and not both\n");
        return 2;
    }
    const uint64_t events[] = {from, to, cut_from, cut_to};

    // Only the design's ports and cell pins are dumped, not the bench.
    const std::string scope = plusarg(*context, "power_scope");
    VerilatedVcdC trace;
    if (!scope.empty()) trace.dumpvars(2, scope);
    bench->trace(&trace, 99);

    uint64_t last = 0;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (now == from) trace.open(vcd.c_str());
        if (trace.isOpen() && (now <= cut_from || now > cut_to)) {
            last = now > cut_to ? now - (cut_to - cut_from) : now;
            trace.dump(last);
        }
        if (now >= to || !bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        for (const uint64_t event : events) {
            if (event != UINT64_MAX && now < event && next > event) {
                std::fprintf(stderr, "power_harness: no event at %.3f ns\n", event / units_per_ns);
                return 3;
            }
        }
        context->time(next);
    }
    const bool dumped = trace.isOpen();
    trace.close();
    if (!dumped) {
        std::fprintf(stderr, "power_harness: the run ended before the dump began\n");
        return 3;
    }
    if (to != UINT64_MAX) {
        if (context->time() != to) {
            std::fprintf(stderr, "power_harness: the run ended at %.3f ns, before the stop time\n",
                         context->time() / units_per_ns);
            return 3;
        }
    } else {
        bench->final();
        if (cuts && context->time() <= cut_to) {
            std::fprintf(stderr, "power_harness: the run ended inside the cut\n");
            return 3;
        }
    }
    std::printf("POWER dump from %.3f ns, %.3f ns long, run ended at %.3f ns\n", from / units_per_ns,
                (last - from) / units_per_ns, context->time() / units_per_ns);
    return 0;
}
