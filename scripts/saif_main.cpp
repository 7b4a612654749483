// usage: Vqrd_tb OUT.saif FROM_NS TO_NS [plusargs]
#include <verilated.h>
#include <verilated_saif_c.h>

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vqrd_tb.h"

int main(int argc, char** argv) {
    if (argc < 4) {
        std::fprintf(stderr, "usage: %s OUT.saif FROM_NS TO_NS [plusargs]\n", argv[0]);
        return 2;
    }
    const char* saif_path = argv[1];
    const double from_ns = std::atof(argv[2]);
    const double to_ns = std::atof(argv[3]);

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc - 3, argv + 3);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vqrd_tb>(context.get(), "qrd_tb");

    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = static_cast<uint64_t>(from_ns * units_per_ns);
    const uint64_t to = static_cast<uint64_t>(to_ns * units_per_ns);

    VerilatedSaifC saif;
    bool tracing = false;
    bool written = false;
    while (!context->gotFinish()) {
        bench->eval();
        if (!tracing && !written && context->time() >= from) {
            bench->trace(&saif, 99);
            saif.open(saif_path);
            tracing = true;
        }
        if (tracing) {
            saif.dump(context->time());
            if (context->time() >= to) {
                saif.close();
                tracing = false;
                written = true;
            }
        }
        if (!bench->eventsPending()) {
            break;
        }
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    if (tracing) {
        saif.close();
        written = true;
    }
    if (!written) {
        std::fprintf(stderr, "the run ended before %.0f ns, nothing was written\n", from_ns);
        return 1;
    }
    return 0;
}
